# Hand-off views of the final layout

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set out $::env(VIEW_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
puts "Views: $mode mode at $corner"

# Load one corner only
# With several corners loaded, the fast model takes the slow clock-to-output times.
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_db $::env(RESULTS_DIR)/6_final.odb

# Extract the routed wires
# The timer sees an extraction only once it is read back from SPEF, and the port budgets below are measured on
# the routed tree, so the SPEF is read before the constraints.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [expr {$::env(VIEW_ALL) == 1 ? "$out/ibiza_prs.spef" : "$out/routes.$mode.$corner.spef"}]
write_spef $spef
read_spef $spef

# Read the mode's constraints without the input drivers
# The top drives the ports with its own cells, so a driving cell would be counted twice in the model.
set clock_tree_built 1
set source [open constraints/$mode.sdc]
set text [read $source]
close $source
set sdc_copy $out/constraints.$mode.$corner.sdc
set copy [open $sdc_copy w]
foreach line [split $text "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $copy
read_sdc $sdc_copy
file delete $sdc_copy
set_propagated_clock [all_clocks]

# Read the wires again for the loads that the constraints set
read_spef $spef
if {$::env(VIEW_ALL) != 1} {
  file delete $spef
}

# Write the mode's constraints with the port budgets resolved
# Each budget is taken from the clock's mean arrival on this layout. It is written as the reference pin that
# the budget was measured at, so that the constraints read without the sign-off command's SDC procedures and still follow the
# tree at every corner.
if {$::env(VIEW_SDC) == 1} {
  set written [open $out/$mode.sdc w]
  puts $written "# Ibiza-PRS constraints, $mode mode, for the hand-off views"
  puts $written "# Written by make view-files (flow/write_views.tcl) from constraints/$mode.sdc on the final layout,"
  puts $written "# with each port budget resolved to its reference pin at the $corner corner."
  puts $written ""
  puts $written "# The views are of the routed block, so the constraints take the built tree's branches."
  puts $written "set ::clock_tree_built 1"
  puts $written ""
  set sourced 0
  set propagated 0
  foreach line [split [string trimright $text "\n"] "\n"] {
    if {[regexp {^\s*source\s} $line]} {
      incr sourced
      continue
    }
    if {!$propagated && [regexp {at_mean_arrival} $line]} {
      puts $written "# Propagate the clocks on the built tree, as the budgets below assume"
      puts $written "set_propagated_clock \[all_clocks\]"
      puts $written ""
      set propagated 1
    }
    while {[regexp {\[at_mean_arrival (\S+)\]} $line match clock]} {
      set budget [at_mean_arrival $clock]
      if {[dict exists $budget -reference_pin]} {
        set pin [string map {[ \\[ ] \\]} [get_full_name [dict get $budget -reference_pin]]]
        set resolved "\[list -clock [dict get $budget -clock] -reference_pin \[get_pins {$pin}\]\]"
        puts "Views: budgets on $clock count from $pin"
      } else {
        error "Views: $clock has no register on the built tree to count its budgets from"
      }
      set line [string map [list $match $resolved] $line]
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival} $line]} {
      error "Views: constraints/$mode.sdc calls a budget procedure in a form that is not resolved: $line"
    }
    puts $written $line
  }
  close $written
  puts "Views: wrote $mode.sdc without $sourced source line(s)"
}

# Report how far each reference pin lies from its clock's mean arrival at this corner
# The pins are chosen at SS, where the mode's constraints are written first.
if {[file exists $out/$mode.sdc]} {
  set written [open $out/$mode.sdc]
  set resolved [read $written]
  close $written
  foreach {match clock pin} [regexp -all -inline {\-clock (\S+) -reference_pin \[get_pins \{([^\}]+)\}\]} $resolved] {
    with_output_to_variable text { report_arrival -digits 3 [get_pins $pin] }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "Views: no rising $clock edge at $pin"
    }
    set mean [mean_clock_arrival $clock]
    puts [format "Views: %s budgets count from %.1f ps, %+.1f ps from the mean arrival at %s" \
      $clock [expr {($early + $late) / 2}] [expr {($early + $late) / 2 - $mean}] $corner]
  }
}

# Put the project's title line on a written view
# The writer's own first line names the tool and its build, so the file would differ after every tool update.
proc set_title {path pattern title} {
  set file [open $path]
  set text [read $file]
  close $file
  set lines [split $text "\n"]
  if {![string match $pattern [lindex $lines 0]]} {
    error "Views: $path does not begin with the writer's title line"
  }
  set file [open $path w]
  puts -nonewline $file [join [lreplace $lines 0 0 $title] "\n"]
  close $file
}

# Write the timing model
set model ibiza_prs_${mode}_${corner}.lib
write_timing_model -library_name ibiza_prs_${mode}_${corner} $out/$model
set_title $out/$model {/\* generated-by: * \*/} \
  "/* Ibiza-PRS timing model, $mode mode at $corner, written by make view-files (flow/write_views.tcl) */"
puts "Views: wrote $model"

# Write the corner-free views once
if {$::env(VIEW_ALL) == 1} {
  write_abstract_lef -bloat_occupied_layers $out/ibiza_prs.lef
  set_title $out/ibiza_prs.lef {# generated-by: *} "# Ibiza-PRS abstract, written by make view-files (flow/write_views.tcl)"
  write_verilog $out/ibiza_prs.v
  puts "Views: wrote ibiza_prs.spef, ibiza_prs.lef and ibiza_prs.v"
}
