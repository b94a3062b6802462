# Spare cell clusters on free row sites
source [file join [file dirname [info script]] settings.tcl]
read_db $stage_in

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ASAP7 has no MUX2 cell. AO22x1 with the cluster's inverter on the select
# makes one. The XOR2 is LVT, because the RVT one is kept out of the design
# (flow/settings.tcl). The BUFx4f drives a wire that a change carries across
# the block: at 1.111 ns, INVx1 repeaters every 80 um cost B0b's flag 380 ps
# over 240 um, and B0a's flags lost 190 ps on their 80 um to the pair check.
set spare_gates {
    nand2 NAND2xp5_ASAP7_75t_R nor2 NOR2xp33_ASAP7_75t_R inv INVx1_ASAP7_75t_R
    mux2 AO22x1_ASAP7_75t_R xor2 XOR2xp5_ASAP7_75t_L aoi22 AOI22xp5_ASAP7_75t_R
    buf BUFx4f_ASAP7_75t_R
}
set spare_flop SDFHx1_ASAP7_75t_R

# free row sites
array set segments {}
array set row_orient {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments([$box yMin]) [list [$box xMin] [$box xMax]]
  set row_orient([$box yMin]) [$row getOrient]
}
set row_ys [lsort -integer [array names segments]]
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]

# Clusters may stand in the pass-through fences, whose rows are free row
# sites too, and then join the fence's group.
set fences {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region ne "NULL"} {
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $group
    }
  }
}

set blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  set halo [$inst getHalo]
  if {[[$inst getMaster] isBlock] && $halo ne "NULL"} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}

array set taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

# nearest free spot of a cell width to a point, as {x y distance}, all in dbu
proc free_spot {target_x target_y width reach} {
  global segments row_ys taken blocked fences site_step row_step
  set best {}
  set best_distance $reach
  set middle [lsearch -integer -sorted -bisect $row_ys [expr {$target_y - $row_step / 2}]]
  foreach direction {-1 1} {
    set index [expr {$direction < 0 ? $middle : $middle + 1}]
    while {$index >= 0 && $index < [llength $row_ys]} {
      set y [lindex $row_ys $index]
      incr index $direction
      set dy [expr {abs($y + $row_step / 2 - $target_y)}]
      if {$dy >= $best_distance} {
        break
      }
      set cuts {}
      foreach box $blocked {
        lassign $box bx0 by0 bx1 by1
        if {$by0 < $y + $row_step && $by1 > $y} {
          lappend cuts [list $bx0 $bx1]
        }
      }
      foreach {fence group} $fences {
        lassign $fence fx0 fy0 fx1 fy1
        if {$fy0 < $y + $row_step && $fy1 > $y} {
          lappend cuts [list $fx0 $fx0] [list $fx1 $fx1]
        }
      }
      if {[info exists taken($y)]} {
        set cuts [concat $cuts $taken($y)]
      }
      set cuts [lsort -integer -index 0 $cuts]
      foreach segment $segments($y) {
        lassign $segment x0 x1
        set start $x0
        foreach cut [concat $cuts [list [list $x1 $x1]]] {
          lassign $cut c0 c1
          if {$c1 <= $start} {
            continue
          }
          set end [expr {min($c0, $x1)}]
          if {$end - $start >= $width} {
            set x [expr {int(max($start, min($end - $width, $target_x - $width / 2)))}]
            set x [expr {$x0 + (($x - $x0 + $site_step - 1) / $site_step) * $site_step}]
            if {$x + $width > $end} {
              set x [expr {$x - $site_step}]
            }
            if {$x >= $start} {
              set distance [expr {hypot($x + $width / 2 - $target_x, $dy)}]
              if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $x $y $distance]
              }
            }
          }
          if {$c0 >= $x1} {
            break
          }
          set start [expr {max($start, $c1)}]
        }
      }
    }
  }
  return $best
}

set scan_enable [[$block findBTerm scan_en] getNet]
set sclk_root [[$block findBTerm sclk] getNet]

# one cluster: copies of each gate, scan flops and a tie cell, packed around
# the point; returns the kind and centre of every cell
proc place_cluster {name target_x target_y copies flops} {
  global block db dbu spare_gates spare_flop scan_enable sclk_root taken row_orient fences
  set tie_net [odb::dbNet_create $block ${name}_tie]
  set cells {}
  for {set copy 0} {$copy < $flops} {incr copy} {
    lappend cells flop $spare_flop $copy
  }
  for {set copy 0} {$copy < $copies} {incr copy} {
    foreach {kind master} $spare_gates {
      lappend cells $kind $master $copy
    }
  }
  lappend cells tie TIELOx1_ASAP7_75t_R 0

  set placed {}
  foreach {kind master_name copy} $cells {
    set master [$db findMaster $master_name]
    set spot [free_spot $target_x $target_y [$master getWidth] [expr {30 * $dbu}]]
    if {$spot eq ""} {
      utl::error FLW 20 [format "no free site for %s near %.2f %.2f" $name \
        [expr {double($target_x) / $dbu}] [expr {double($target_y) / $dbu}]]
    }
    lassign $spot x y
    set inst [odb::dbInst_create $block $master ${name}_${kind}_$copy]
    $inst setOrient $row_orient($y)
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend taken($y) [list $x [expr {$x + [$master getWidth]}]]
    set box [$inst getBBox]
    lappend placed [list $kind [$box xCenter] [$box yCenter]]
    foreach {fence group} $fences {
      lassign $fence fx0 fy0 fx1 fy1
      if {[$box xMin] >= $fx0 && [$box xMax] <= $fx1 && [$box yMin] >= $fy0 && [$box yMax] <= $fy1} {
        $group addInst $inst
      }
    }

    if {$kind eq "tie"} {
      [$inst findITerm L] connect $tie_net
      $inst setDoNotTouch 1
    } elseif {$kind eq "flop"} {
      [$inst findITerm D] connect $tie_net
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm CLK] connect $sclk_root
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  return $placed
}

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_width [$core dx]
set core_height [$core dy]

set instances 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match "*WELLTAP*" [[$inst getMaster] getType]] \
      && ![string match "ENDCAP*" [[$inst getMaster] getType]]} {
    incr instances
  }
}

# grid points at most 27 um apart, kept where a free site lies close
set pitch [expr {27.0 * $dbu}]
set columns [expr {int(ceil($core_width / $pitch))}]
set lines [expr {int(ceil($core_height / $pitch))}]
set grid {}
for {set j 0} {$j < $lines} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {int($core_x0 + ($i + 0.5) * $core_width / $columns)}]
    set y [expr {int($core_y0 + ($j + 0.5) * $core_height / $lines)}]
    if {[free_spot $x $y [expr {4 * $site_step}] [expr {6.0 * $dbu}]] ne ""} {
      lappend grid [list $x $y]
    }
  }
}

# points every 27 um or less along each channel between two macros that face
# each other across less than 30 um
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set channel_points {}
foreach a $macros {
  foreach b $macros {
    foreach {along across} {y x x y} {
      set gap_low [$a ${across}Max]
      set gap_high [$b ${across}Min]
      set span_low [expr {max([$a ${along}Min], [$b ${along}Min])}]
      set span_high [expr {min([$a ${along}Max], [$b ${along}Max])}]
      if {$gap_high <= $gap_low || $gap_high - $gap_low >= 30 * $dbu || $span_high <= $span_low} {
        continue
      }
      set middle [expr {($gap_low + $gap_high) / 2}]
      set steps [expr {int(ceil(($span_high - $span_low) / $pitch))}]
      for {set k 0} {$k < $steps} {incr k} {
        set position [expr {int($span_low + ($k + 0.5) * ($span_high - $span_low) / $steps)}]
        set point [expr {$along eq "y" ? [list $middle $position] : [list $position $middle]}]
        if {[free_spot {*}$point [expr {4 * $site_step}] [expr {6.0 * $dbu}]] ne ""} {
          lappend channel_points $point
        }
      }
    }
  }
}

set copies 2
set clusters {}
set number 0
foreach point [concat $grid $channel_points] {
  lappend clusters [place_cluster [format spare_c%03d $number] {*}$point $copies 1]
  incr number
}
utl::info FLW 21 "[llength $grid] grid and [llength $channel_points] channel clusters of $copies copies of each gate"

# Cover what is still missed, such as the corners of the pass-through bands,
# with more clusters at the farthest uncovered site. Sites are sampled every
# 1 um along every second row.
set kinds [concat flop [dict keys $spare_gates]]
set limit [expr {19.5 * $dbu}]
set bucket [expr {10 * $dbu}]
set samples {}
foreach y $row_ys {
  if {(($y - [lindex $row_ys 0]) / $row_step) % 2} {
    continue
  }
  set yc [expr {$y + $row_step / 2}]
  foreach segment $segments($y) {
    lassign $segment x0 x1
    for {set x $x0} {$x < $x1} {incr x $dbu} {
      lappend samples [list $x $yc]
    }
    lappend samples [list $x1 $yc]
  }
}
array set members {}
array set distance {}
set index 0
foreach sample $samples {
  lassign $sample x y
  lappend members([expr {$x / $bucket}],[expr {$y / $bucket}]) $index
  foreach kind $kinds {
    lappend distance($kind) 1e12
  }
  incr index
}

# distance from each sample near the cells to the nearest cell of each kind
proc cover {cells} {
  global samples members distance bucket limit
  set span [expr {int(ceil(double($limit) / $bucket)) + 1}]
  foreach cell $cells {
    lassign $cell kind x y
    if {$kind eq "tie"} {
      continue
    }
    set bx [expr {$x / $bucket}]
    set by [expr {$y / $bucket}]
    for {set i [expr {$bx - $span}]} {$i <= $bx + $span} {incr i} {
      for {set j [expr {$by - $span}]} {$j <= $by + $span} {incr j} {
        if {![info exists members($i,$j)]} {
          continue
        }
        foreach index $members($i,$j) {
          lassign [lindex $samples $index] sx sy
          set d [expr {hypot($sx - $x, $sy - $y)}]
          if {$d < [lindex $distance($kind) $index]} {
            lset distance($kind) $index $d
          }
        }
      }
    }
  }
}

proc worst_sample {} {
  global distance kinds samples
  set worst 0
  set worst_index -1
  for {set index 0} {$index < [llength $samples]} {incr index} {
    foreach kind $kinds {
      set d [lindex $distance($kind) $index]
      if {$d > $worst} {
        set worst $d
        set worst_index $index
      }
    }
  }
  return [list $worst_index $worst]
}

foreach cluster $clusters {
  cover $cluster
}
set added 0
while {1} {
  lassign [worst_sample] index worst
  if {$worst <= $limit} {
    break
  }
  lassign [lindex $samples $index] x y
  set cluster [place_cluster [format spare_c%03d $number] $x $y $copies 1]
  cover $cluster
  incr number
  incr added
  lassign [worst_sample] next_index next_worst
  if {$next_index == $index && $next_worst > $limit} {
    utl::error FLW 25 [format "no cluster can reach the site at %.2f %.2f" \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
utl::info FLW 22 "$added clusters added where sites were left uncovered"

# B0a decodes two or more credits and two or more return slots from the
# counter bits into the pair check, inside the one-cycle issue loop. A first
# trial on spares 10 to 20 um away lost about 300 ps, so a cluster goes beside
# each counter with four copies of each gate, enough for its half of the
# decode (a NAND2 per two bits, then NOR2s), and a third beside the gate that
# drives the pair check, for the AOI22 that joins the halves.
foreach {name pattern} {spare_issue_credit u_issue.credit_q* spare_issue_count u_issue.tag_count_q*} {
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [regexp {^SDF} [[$inst getMaster] getName]]} {
      lappend registers $inst
    }
  }
  if {$registers eq {}} {
    utl::error FLW 23 "no issue-loop register matches $pattern"
  }
  set sum_x 0
  set sum_y 0
  foreach inst $registers {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [$box xCenter]}]
    set sum_y [expr {$sum_y + [$box yCenter]}]
  }
  set count [llength $registers]
  lappend clusters [place_cluster $name [expr {$sum_x / $count}] [expr {$sum_y / $count}] 4 1]
}

set pair_check {}
foreach net [$block getNets] {
  if {[$net getName] eq "u_issue.pair_ok"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pair_check [$iterm getInst]
      }
    }
  }
}
if {[llength $pair_check] != 1} {
  utl::error FLW 26 "the net u_issue.pair_ok has [llength $pair_check] drivers, not one"
}
set box [[lindex $pair_check 0] getBBox]
lappend clusters [place_cluster spare_issue_pair [$box xCenter] [$box yCenter] 2 0]

proc count_spares {} {
  global block
  set spares 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_tie_* [$inst getName]]} {
      incr spares
    }
  }
  return $spares
}

# Top up with gates to 3.3% of instances, which leaves room for the clock tree
# and hold buffers still to come against the 2.5% asked for. A routed trial
# added about 9,700 instances after placement (7,539 of them hold cells) and
# left 3% at placement at 2.47%. The top-ups take no flop, since the chains
# have little room left.
set spare_share 0.033
set number 0
while {[count_spares] < $spare_share * ($instances + [count_spares])} {
  lassign [lindex $clusters [expr {$number % [llength $clusters]}] 0] kind x y
  place_cluster [format spare_t%03d $number] $x $y 1 0
  incr number
}
set spares [count_spares]
utl::info FLW 24 [format "%d spare cells, %.2f%% of %d instances" $spares \
  [expr {100.0 * $spares / ($instances + $spares)}] [expr {$instances + $spares}]]

global_connect
save_stage
