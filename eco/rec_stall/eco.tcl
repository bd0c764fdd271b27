# ===========================================================================
# eco.tcl : REC_STALL wired from spare cells, metal layers only
# ===========================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

read_db $::env(STALL_START_ODB)
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

# ---------------------------------------------------------------------------
# Nets of release 1.2 that the new logic reads
# ---------------------------------------------------------------------------
# Each was found by simulating release 1.2's netlist against the patched
# RTL's synthesis (make rec-stall-nets) and is checked here by its driver.
# The set and clear come from copies buffered near the register file, and
# the REC_HIGH term from the gate that merges it into the read data's bit 2.
set sources {
  set        net5960                          place5961                                    Y
  clear      eco_rec_high_input_net_5411618   eco_rec_high_input_5411619                   Y
  valid_n    _00092_                          {u_reg_bridge.access_valid$_SDFFE_PN0P_}     QN
  low_n      _11173_                          _23811_                                      Y
  high_n     _11743_                          _24410_                                      Y
  record_bit eco_rec_high_net_25              eco_rec_high_cell_7                          Y
  select_a   eco_rec_high_net_32              eco_rec_high_cell_14                         Y
  select_b   eco_rec_high_net_34              eco_rec_high_cell_16                         Y
  clock      clock_trim_238_net               clock_trim_238                               Y
  scan_link  _00511_                          {u_reg_file.record_drop_count\[98\]$_SDFF_PP0_} QN
}
foreach {role name driver pin} $sources {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 980 "The start database has no net $name ($role)."
  }
  if {$driver ne ""} {
    set found 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] getName] eq $driver && [[$iterm getMTerm] getName] eq $pin} {
        set found 1
      }
    }
    if {!$found} {
      utl::error FLW 981 "Net $name ($role) is not driven by $driver/$pin in the start database."
    }
  }
  dict set net_of $role $net
}

# The scan link's next flop shares the leaf clock, so the new flop shifts
# between two flops of the same leaf
set next_flop [$block findInst {u_reg_file.record_drop_count\[97\]$_SDFF_PP0_}]
foreach {pin role} {SI scan_link CLK clock} {
  if {[[$next_flop findITerm $pin] getNet] ne [dict get $net_of $role]} {
    utl::error FLW 989 "[$next_flop getName]/$pin is not on [[dict get $net_of $role] getName]."
  }
}
dict set net_of scan_en [[$next_flop findITerm SE] getNet]

# ---------------------------------------------------------------------------
# Spare cells and their roles
# ---------------------------------------------------------------------------
# Group g40 lies beside the register file's counters. Its flop holds the
# flag and its AOI21 gives the next state. The read data's bit 2 is
# release 1.1's AO31 (REC_HIGH term | old data), whose late old-data input
# is left as it is: the REC_HIGH term and the new term are merged ahead of
# it by the AOI22, and the AO31's other two inputs are tied high.
#   next   = !((stall_n & set_n) | clear)             = (stall | set) & !clear
#   term   = (record_bit & select_a & select_b) | (valid & address == 2 & stall)
#   bit 2  = term | old data
# The flop has no reset pin, so the compute reset reaches it through the
# clear term (clear is high during reset and at start).
set new_nets {stall_n set_n next low stalled_high select_n select term_n term high}
set roles {
  spare_g40_flop_0   {D next CLK clock SE scan_en SI scan_link QN stall_n}
  spare_g40_inv_0    {A set Y set_n}
  spare_g40_aoi21_0  {A1 stall_n A2 set_n B clear Y next}
  spare_g40_nor2_0   {A low_n B valid_n Y low}
  spare_g40_nor2_1   {A high_n B stall_n Y stalled_high}
  spare_g40_nand2_0  {A select_a B select_b Y select_n}
  spare_g40_inv_1    {A select_n Y select}
  spare_g40_aoi22_0  {A1 record_bit A2 select B1 low B2 stalled_high Y term_n}
  spare_g40_inv_2    {A term_n Y term}
  spare_g40_tiehi_0  {H high}
}

# Loads moved to new nets: the AO31's three AND inputs, and the next flop
# of the scan link, which then shifts from the new flop
set moved_loads {
  eco_rec_high_cell_20                             A1  term
  eco_rec_high_cell_20                             A2  high
  eco_rec_high_cell_20                             A3  high
  {u_reg_file.record_drop_count\[97\]$_SDFF_PP0_}    SI  stall_n
}

# A used spare must be free: every input on a tie net of its group, no
# load. Spares and tie nets are dont_touch, which is lifted for the edits
# and set again after them.
global_route -start_incremental
set ties {}
foreach {name pins} $roles {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 982 "The start database has no spare $name."
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[lsearch -exact {POWER GROUND} [$iterm getSigType]] >= 0} {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        utl::error FLW 983 "Spare $name/$pin already drives [$net getName]."
      }
    } elseif {$net eq "NULL" || ![string match spare_g40_tie_* [$net getName]]} {
      utl::error FLW 984 "Spare $name/$pin is not on a tie net of its group."
    } else {
      dict set ties [$net getName] 1
      $net setDoNotTouch 0
      $iterm disconnect
    }
  }
}

# New nets, then the spares' pins
foreach role $new_nets {
  dict set net_of $role [odb::dbNet_create $block rec_stall_$role]
}
foreach {name pins} $roles {
  set inst [$block findInst $name]
  foreach {pin role} $pins {
    [$inst findITerm $pin] connect [dict get $net_of $role]
  }
  utl::info FLW 985 [format "%-20s %-22s %s" $name [[$inst getMaster] getName] \
    [join [lmap {pin role} $pins {string cat $pin = [[dict get $net_of $role] getName]}] {  }]]
}
foreach {name pin role} $moved_loads {
  set iterm [[$block findInst $name] findITerm $pin]
  set old [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [dict get $net_of $role]
  utl::info FLW 986 "$name/$pin moved from $old to [[dict get $net_of $role] getName]."
  dict set ties $old 1
}
foreach {name pins} $roles {
  [$block findInst $name] setDoNotTouch 1
}
foreach name [dict keys $ties] {
  if {[string match spare_* $name]} {
    [$block findNet $name] setDoNotTouch 1
  }
}
set used [open $::env(STALL_USED) w]
puts $used [join [dict keys $roles] \n]
close $used

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# Every net whose pins changed loses its wire: the new nets, the nets that
# gained or lost a pin, and the group's tie nets, whose wires reach the
# pins that are now on other nets.
set touched [dict keys $ties]
foreach role [dict keys $net_of] {
  lappend touched [[dict get $net_of $role] getName]
}
set touched [lsort -unique $touched]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 987 "[llength $touched] nets are routed again: [join $touched {, }]."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/rec_stall_congestion.rpt

# A new router session reads the clock wires' tapered pin shapes as
# spacing markers under their non-default rules (run lagoon_ddc-10) and
# would rip those nets up. The rules of untouched nets are set aside while
# it runs and set back after, so that only a touched net could keep one.
set ruled_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [lsearch -exact $touched [$net getName]] >= 0} {
    continue
  }
  lappend ruled_nets $net $rule
  $net setNonDefaultRule NULL
}
utl::info FLW 988 "Set aside the non-default rules of [expr {[llength $ruled_nets] / 2}] untouched nets."

detailed_route -output_drc $::env(REPORTS_DIR)/rec_stall_route_drc.rpt -verbose 1

foreach {net rule} $ruled_nets {
  $net setNonDefaultRule $rule
}

# The fillers were never taken out, so none is placed again
check_placement
set file [open $::env(STALL_TOUCHED) w]
puts $file [join $touched \n]
close $file
write_db $::env(RESULTS_DIR)/6_1_fill.odb
