# Mythen-GDC spare cell stages: shared settings and procedures

# cells of every cluster, by name within the cluster, in the R flavour
set ::spare_cells {
  inv_1 INVx2_ASAP7_75t_R
  buf_1 BUFx2_ASAP7_75t_R
  buf_2 BUFx4_ASAP7_75t_R
  nand2_1 NAND2x1_ASAP7_75t_R
  nor2_1 NOR2x1_ASAP7_75t_R
  aoi21_1 AOI21x1_ASAP7_75t_R
  oai21_1 OAI21x1_ASAP7_75t_R
  xor2_1 XOR2x2_ASAP7_75t_R
  flop_1 SDFHx1_ASAP7_75t_R
}
set ::spare_gate {icg_1 ICGx1_ASAP7_75t_R}
set ::spare_tie_master TIELOx1_ASAP7_75t_R
set ::spare_tie_pin L

# names of a cluster's cells and tie net
proc cluster_prefix {cluster} {
  return [format "spare_c%02d" $cluster]
}

proc tie_cell_name {cluster} {
  return "[cluster_prefix $cluster]_tie"
}

proc tie_net_name {cluster} {
  return "[cluster_prefix $cluster]_tie_lo"
}

# a cluster's cells as name master pairs, the tie cell last
proc cluster_cells {cluster} {
  set cells {}
  set prefix [cluster_prefix $cluster]
  foreach {function master} $::spare_cells {
    lappend cells ${prefix}_$function $master
  }
  if {$cluster % $::env(SPARE_ECO_GATE_EVERY) == 1 % $::env(SPARE_ECO_GATE_EVERY)} {
    lassign $::spare_gate function master
    lappend cells ${prefix}_$function $master
  }
  lappend cells [tie_cell_name $cluster] $::spare_tie_master
  return $cells
}

# every spare and tie cell in the design, found by the prefix
proc spare_insts {block} {
  set insts {}
  foreach inst [$block getInsts] {
    if {[string match "spare_*" [$inst getName]]} {
      lappend insts $inst
    }
  }
  return $insts
}

proc spare_tie_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[string match "spare_c*_tie_lo" [$net getName]]} {
      lappend nets $net
    }
  }
  return $nets
}
