# Clock buffers that stand far from every load they drive
#
# On top-19's routed top clkbuf_5_1_0_clk_regs stood at (142, 175) in the
# channel between the tile rows, and all nine loads of its net
# (clknet_5_1_0_clk_regs: seven leaf buffers and two registers) lay 86 to
# 110 um east of it. On the extracted routes its loads read 181 to 205 ps
# of slew, and once the closing round had split two registers off the net
# and routed it again, 330 to 349 ps (over the 320 ps limit) and a late
# capture clock that missed hold at FF by 39.8 ps (the closing round of
# top-19, third attempt). The run lies in the channel, whose upper layers
# the buses take, and the router laid it on M2.
#
# A clock buffer whose net drives both register clock pins and clock
# buffers (the nets on which step 2 of the closing round gives the
# registers a leaf buffer, and so routes again), whose every load lies more
# than min_um from it, and whose net's worst load slew on the extracted
# routes exceeds slew_ps, moves to its loads' centre: the long run then drives one buffer input instead of
# the whole cluster, and the cluster's net stays short. The tree keeps its
# levels, buffers and connections. Returns a dict of the moved instances by
# name; the caller legalizes them and routes their nets again.
proc cmu_tree_far_buffers {block min_um slew_ps} {
  set dbu [$block getDbUnitsPerMicron]
  set moved [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL" || ![llength $loads] || [$net getBTermCount]} {
      continue
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed]} {
      continue
    }
    set registers 0
    set buffers 0
    foreach iterm $loads {
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(S?DF|ASYNC_DF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      } elseif {[string match {BUF*} [$master getName]]} {
        incr buffers
      }
    }
    if {!$registers || !$buffers} {
      continue
    }
    lassign [$driver getAvgXY] ok dx dy
    set nearest -1
    set worst 0.0
    set cx 0.0
    set cy 0.0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok lx ly
      set distance [expr {double(abs($lx - $dx) + abs($ly - $dy)) / $dbu}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
      set cx [expr {$cx + $lx}]
      set cy [expr {$cy + $ly}]
      set pin [get_pins -quiet [$iterm getName /]]
      if {[llength $pin]} {
        set slew [expr {[get_property $pin slew_max] * 1.0}]
        if {$slew > $worst} {
          set worst $slew
        }
      }
    }
    if {$nearest <= $min_um || $worst <= $slew_ps} {
      continue
    }
    set cx [expr {$cx / [llength $loads]}]
    set cy [expr {$cy / [llength $loads]}]
    set box [$inst getBBox]
    set x [expr {round($cx - [$box getDX] / 2.0)}]
    set y [expr {round($cy - [$box getDY] / 2.0)}]
    puts [format "close: tree buffer %s (%s) moves from (%.2f, %.2f) to its %d loads' centre (%.2f, %.2f): nearest load %.1f um, worst load slew %.1f ps" \
      [$inst getName] [$net getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [llength $loads] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $nearest $worst]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set moved [$inst getName] $inst
  }
  return $moved
}
