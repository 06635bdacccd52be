# Release 2.2: the patches applied to a copy of rtl/, in this order: the vertex table's macro
# clock gates of release 2.1 first, then the two-port macros' port gates
gdc_vertex_table.patch
gdc_two_port.patch
