# Release 2.1: the patches applied to a copy of rtl/, in this order
gdc_vertex_table.patch
