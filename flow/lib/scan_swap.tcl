# =============================================================================
# scan_swap.tcl : plain flops replaced by scan flops
# =============================================================================

# SDFH has two more pins than DFFHQN, so swapMaster refuses it. Each flop is
# rebuilt under its own name with the same D, CLK and QN nets, and SE joins
# scan_en. Flops with an asynchronous reset (the reset synchronizers) keep
# their master, since no scan flop has one.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach flop [$block getInsts] {
  set master_name [[$flop getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$flop getName]
  set d_net [[$flop findITerm D] getNet]
  set clk_net [[$flop findITerm CLK] getNet]
  set qn_net [[$flop findITerm QN] getNet]
  odb::dbInst_destroy $flop

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm D] connect $d_net
  [$scan_flop findITerm CLK] connect $clk_net
  [$scan_flop findITerm SE] connect $scan_enable
  if {$qn_net ne "NULL"} {
    [$scan_flop findITerm QN] connect $qn_net
  }
  incr swapped
}

utl::info FLW 901 "Replaced $swapped flops by scan flops."
