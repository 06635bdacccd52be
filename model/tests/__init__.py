# Reference model checks
