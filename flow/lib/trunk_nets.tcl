# The trunk-net test of the manufacturability rules, shared by the project's rules report and the trunk
# nets' routing passes, so that both judge the same nets and the same shapes. It needs the constraints
# read (the clock nets and the registers' clock pins come from timing).
#
# A trunk net is a clock net none of whose loads is a register or macro clock pin, which is the test the
# global router applies to its clock layers. A met1 or met2 shape (wire, or via layer) on such a net is
# pin access when it lies within 1.5 um of a pin of the net, and a fault anywhere else.

source flow/lib/net_shapes.tcl

namespace eval trunk_nets {
  variable access_um 1.5
  namespace import ::net_shapes::corners ::net_shapes::wire_shapes
}

# The trunk nets as a list of {net pin_boxes}, in the order of the clock nets that timing gives, and the
# number of clock nets as the first element: {count {{net boxes} ...}}.
proc trunk_nets::find {} {
  set register_clock_pins [dict create]
  foreach pin [get_pins -hierarchical -filter "is_register_clock" *] {
    dict set register_clock_pins [sta::sta_to_db_pin $pin] 1
  }
  set clock_nets [sta::find_all_clk_nets]
  if {![llength $clock_nets]} {
    error "no clock net found"
  }
  set trunks {}
  foreach net $clock_nets {
    set pin_boxes {}
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[dict exists $register_clock_pins $iterm] || ([$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock])} {
        set leaf 1
        break
      }
      lappend pin_boxes [corners [$iterm getBBox]]
    }
    if {$leaf} continue
    foreach bterm [$net getBTerms] {
      lappend pin_boxes [corners [$bterm getBBox]]
    }
    lappend trunks [list $net $pin_boxes]
  }
  return [list [llength $clock_nets] $trunks]
}

# The met1 and met2 shapes of net beyond pin access, each {layer box}, given its pin boxes.
proc trunk_nets::faults {net pin_boxes} {
  variable access_um
  set reach [expr {int($access_um * [[$net getBlock] getDbUnitsPerMicron])}]
  set faults {}
  foreach item [wire_shapes $net] {
    lassign $item layer box
    if {[$layer getType] ne "ROUTING" || [$layer getName] ni {met1 met2}} continue
    lassign $box x0 y0 x1 y1
    set access 0
    foreach pin $pin_boxes {
      lassign $pin px0 py0 px1 py1
      if {$x0 >= $px0 - $reach && $x1 <= $px1 + $reach && $y0 >= $py0 - $reach && $y1 <= $py1 + $reach} {
        set access 1
        break
      }
    }
    if {!$access} {
      lappend faults $item
    }
  }
  return $faults
}
