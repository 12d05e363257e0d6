# Abstract and timing view of one corner, for either level

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ABSTRACT_SOURCE)
set corner $::env(CORNERS)

# The model would count the port driver's own delay into every arc, the clock
# port's too, and set_drive does not take a driving cell off (the lane's clock
# port kept 15.3 ps at FF under set_drive 0, run closure-11). So the view is
# written from a copy of the stage's SDC without its driving cells.
set file [open $::env(RESULTS_DIR)/$stage.sdc]
set lines [split [read $file] "\n"]
close $file
set kept [lsearch -all -inline -not -glob $lines {set_driving_cell *}]
if {[llength $kept] == [llength $lines] || [lsearch -glob $kept {*set_driving_cell*}] >= 0} {
  error "views.tcl: $stage.sdc has no driving cells to leave out, or one left in"
}
set file [open $::env(RESULTS_DIR)/views_$corner.sdc w]
puts -nonewline $file [join $kept "\n"]
close $file
load_design $stage.odb views_$corner.sdc

if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}

# The clock's source latency belongs to the top.
set_clock_latency -source 0 [all_clocks]

set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner $view

# Before the tree is built, the clock gates drive their registers unbuffered,
# and the model carries their delay as the clock tree path (669 ps at the slow
# corner, against 180 ps of setup), which the top takes off every path into
# the lane. The other arcs are timed with the ideal clock, so the tree paths
# are written as zero until the view comes from a database with a tree.
if {[string index $stage 0] < 4} {
  set file [open $view]
  set text [read $file]
  close $file
  set pattern {(timing_type : (?:min|max)_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\(")[-0-9.eE+]+("\);\s+\}\s+cell_fall\(scalar\) \{\s+values\(")[-0-9.eE+]+}
  if {[regsub -all $pattern $text {\10\20} text] != 2} {
    error "views.tcl: $view has not exactly two clock tree paths"
  }
  set file [open $view w]
  puts -nonewline $file $text
  close $file
}
if {$corner eq "slow"} {
  set lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef

  # Layers the parent routes over
  # The abstract obstructs every occupied layer whole. On the layers named in
  # OPALEYE_ABSTRACT_OPEN_LAYERS the block holds only its supply straps, which
  # stand in the abstract as pins, so their obstruction is taken out and the
  # parent can route between the straps.
  if {[info exists ::env(OPALEYE_ABSTRACT_OPEN_LAYERS)]} {
    set file [open $lef]
    set text [read $file]
    close $file
    foreach layer $::env(OPALEYE_ABSTRACT_OPEN_LAYERS) {
      set pattern "(\n  OBS\n(?:    LAYER \[^\n\]*\n(?:     RECT \[^\n\]*\n)+)*?)    LAYER $layer ;\n(?:     RECT \[^\n\]*\n)+"
      if {[regsub $pattern $text {\1} text] != 1} {
        error "views.tcl: $lef has no obstruction on $layer to open"
      }
    }
    set file [open $lef w]
    puts -nonewline $file $text
    close $file
  }
}
