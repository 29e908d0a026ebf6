# Chain j runs from scan_in[j] through the top flops nearest slice j, then through the four chains
# of slice j in series, to scan_out[j]. The order of each chain, scan_in first, goes to chain_file.
# Needs flow/common/scan.tcl.

proc detach {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} return
  $iterm disconnect
  remove_unread_ties [list $net]
}

proc stitch_top_chains {slice_master chain_count slice_chain_count chain_file} {
  set block [ord::get_db_block]

  # top flops and slices
  set flops {}
  set slices {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $slice_master} {
      if {![regexp {\[([0-9]+)} [$inst getName] -> index]} { error "scan: no slice index in [$inst getName]" }
      dict set slices $index $inst
    } elseif {[string match SDFH* [$master getName]]} {
      set box [$inst getBBox]
      lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      error "scan: [$inst getName] ([$master getName]) is no scan flop"
    }
  }
  if {[dict size $slices] != $chain_count} { error "scan: [dict size $slices] slices for $chain_count chains" }

  # segments of equal size: the north half of the flops feeds slices 0 to 3 and the south half
  # slices 4 to 7, each half cut west to east
  set total [llength $flops]
  set sizes {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend sizes [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  }
  set half [expr {$chain_count / 2}]
  set north_count [tcl::mathop::+ 0 {*}[lrange $sizes 0 [expr {$half - 1}]]]
  set by_height [lsort -integer -decreasing -index 1 $flops]
  set rows [list [lsort -integer -index 0 [lrange $by_height 0 [expr {$north_count - 1}]]] \
    [lsort -integer -index 0 [lrange $by_height $north_count end]]]
  set segments {}
  foreach row $rows first [list 0 $half] {
    set start 0
    foreach size [lrange $sizes $first [expr {$first + $half - 1}]] {
      lappend segments [lrange $row $start [expr {$start + $size - 1}]]
      incr start $size
    }
  }

  set out [open $chain_file w]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous [chain_input_net $block $chain]
    foreach iterm [$previous getITerms] { detach $iterm }

    # nearest neighbour walk from the scan input pin
    set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set left [lindex $segments $chain]
    set names {}
    while {[llength $left]} {
      set best 0
      set best_distance -1
      set position 0
      foreach flop $left {
        set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
        incr position
      }
      lassign [lindex $left $best] x y inst
      set left [lreplace $left $best $best]
      set previous [link_scan_flop $block $inst $previous]
      lappend names [$inst getName]
    }

    # then the chains of the slice
    set slice [dict get $slices $chain]
    for {set link 0} {$link < $slice_chain_count} {incr link} {
      set slice_in [$slice findITerm "scan_in\[$link\]"]
      detach $slice_in
      $slice_in connect $previous
      set slice_out [$slice findITerm "scan_out\[$link\]"]
      detach $slice_out
      set previous [odb::dbNet_create $block "scan_chain_${chain}_slice_$link"]
      $slice_out connect $previous
      lappend names "[$slice getName]/scan_out\[$link\]"
    }

    end_chain $block $chain $previous

    write_chain $out $chain $names
    puts "scan: chain $chain has [expr {[llength $names] - $slice_chain_count}] top flops and the chains of [$slice getName]"
  }
  close $out
}
