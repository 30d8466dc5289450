# Database and parasitics of a timing reading at one corner, and the checks that every
# clock is propagated and every driven net has parasitics

if {$corner ni {ss ff}} {
  error "FAIL read: corner $corner is neither ss nor ff"
}
if {![file readable $odb]} {
  error "FAIL read: no database at $odb"
}

# route stage
# The database is loaded at both corners, as the repair on the routes saw it. A
# session of one corner times a few cells at FF differently, so the reading would
# no longer be the one that the repair worked from.
if {$parasitics eq "global_routing"} {
  load_corners $odb 1 $sdc_func
  if {![grt::have_routes]} {
    set_routing_layers -signal $signal_layers -clock $clock_min_layer-$max_signal_layer
    set_global_routing_layer_adjustment $signal_layers $routing_adjustment
    global_route
  }
  estimate_parasitics -global_routing
  set scene_args [list -scenes $corner]
  set source_label "global routes"

# sign-off extraction
# One corner per session, as at sign-off. The SPEF is read again after the
# constraints, because the port budgets ask for clock arrivals before set_load
# runs, and the nets reduced then would keep the loads of that moment.
} else {
  if {![file readable $parasitics]} {
    error "FAIL read: no parasitics at $parasitics"
  }
  foreach lib [expr {$corner eq "ff" ? $::env(FAST_LIBS) : $slow_libs}] {
    read_liberty $lib
  }
  read_db $odb
  read_spef $parasitics
  set ::clock_tree_built 1
  read_sdc $sdc_func
  read_spef $parasitics
  set scene_args {}
  set source_label "SPEF [file tail $parasitics]"
}

foreach clock [all_clocks] {
  if {![$clock is_virtual] && ![$clock is_propagated]} {
    error "FAIL read: clock [get_name $clock] is not propagated"
  }
}

# parasitics on every driven net
# Spare cells, unused macro outputs and the unused outputs of adders drive no load,
# so they are the only drivers that may go without parasitics.
set annotation [file rootname $out].annotation.txt
report_parasitic_annotation -report_unannotated > $annotation
set block [ord::get_db_block]
set bare {}
set stream [open $annotation]
foreach line [split [read $stream] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set iterm [$block findITerm $name]
  set net [expr {$iterm eq "NULL" ? [[$block findBTerm $name] getNet] : [$iterm getNet]}]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend bare $name
  }
}
close $stream
if {[llength $bare]} {
  error "FAIL read: the parasitics miss [llength $bare] driven nets, the first driven by [lindex $bare 0]"
}
