# DEF wires

# Encode a DEF routing statement into a wire, as the DEF reader does. A net under a non-default rule
# takes the rule's width on each path that is not marked TAPER.
proc encode_statement {encoder statement {rule NULL}} {
  global tech block
  regsub -all {([()])} $statement { \1 } statement
  set words [regexp -all -inline {\S+} $statement]
  set layer [$tech findLayer [lindex $words 0]]
  if {$layer eq "NULL"} {
    utl::error FLW 121 "unknown layer in: $statement"
  }
  set layer_rule NULL
  if {[lindex $words 1] eq "TAPER"} {
    set words [lreplace $words 1 1]
  } elseif {$rule ne "NULL"} {
    set layer_rule [$rule getLayerRule $layer]
  }
  if {$layer_rule eq "NULL"} {
    $encoder newPath $layer ROUTED
  } else {
    $encoder newPath $layer ROUTED $layer_rule
  }
  set x ""
  set y ""
  set length 0
  for {set index 1} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word eq "("} {
      set close [lsearch -start $index $words ")"]
      lassign [lrange $words [expr {$index + 1}] [expr {$close - 1}]] new_x new_y extension
      set last_x $x
      set last_y $y
      if {$new_x ne "*"} {
        set x $new_x
      }
      if {$new_y ne "*"} {
        set y $new_y
      }
      if {$last_x ne ""} {
        incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
      }
      if {$extension eq ""} {
        $encoder addPoint $x $y
      } else {
        $encoder addPoint $x $y $extension
      }
      set index $close
    } elseif {$word eq "RECT"} {
      lassign [lrange $words [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
      $encoder addRect $x1 $y1 $x2 $y2
      incr index 6
    } elseif {[set via [$tech findVia $word]] ne "NULL"} {
      $encoder addTechVia $via
    } elseif {[set via [$block findVia $word]] ne "NULL"} {
      $encoder addVia $via
    } else {
      utl::error FLW 122 "unknown word $word in: $statement"
    }
  }
  return $length
}
