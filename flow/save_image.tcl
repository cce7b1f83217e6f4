# Layout picture of a saved DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(LAYOUT_DEF)

# Highlight the nets of a list and the cells on them
# The nets form one highlight group, and the cells that drive the new nets (named eco_*) another.
if {[info exists ::env(LAYOUT_NETS)] && $::env(LAYOUT_NETS) ne ""} {
  set list [open $::env(LAYOUT_NETS)]
  set names [split [string trim [read $list]] "\n"]
  close $list
  set block [ord::get_db_block]
  set cells {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "Image: no net $name in $::env(LAYOUT_DEF)"
    }
    gui::highlight_net $name 0
    if {![string match eco_* $name]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [[$iterm getInst] getName]
      if {[$iterm isOutputSignal]} {
        dict set cells $inst 1
      }
    }
  }
  foreach inst [dict keys $cells] {
    gui::highlight_inst $inst 3
  }
  puts "Image: highlighted [llength $names] nets and [dict size $cells] cells"

  # Frame the highlighted cells with 15 um around them, and leave the other signal wires out
  set units [$block getDefUnits]
  set xs {}
  set ys {}
  foreach inst [dict keys $cells] {
    set box [[$block findInst $inst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set margin [expr {15 * $units}]
  set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($units)}] \
    [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($units)}] \
    [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($units)}] \
    [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($units)}]]
  puts "Image: area $area um"
  save_image -area $area -width $::env(LAYOUT_IMAGE_WIDTH) -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    $::env(LAYOUT_IMAGE)
} else {
  save_image -width $::env(LAYOUT_IMAGE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(LAYOUT_IMAGE)
}
exit
