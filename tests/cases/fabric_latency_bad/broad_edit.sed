# Latency edit that reaches every latency line of the bench
s/^(\s+latency_(min|max) = )[0-9]+;$/\1120;/
