# Whether a new abstract is a drop-in for an old one (tclsh check_views_compare.tcl OLD.lef NEW.lef ?ANTENNA.txt?)
if { $argc != 2 && $argc != 3 } {
  puts "usage: tclsh [file tail [info script]] OLD.lef NEW.lef ?ANTENNA.txt?"
  exit 2
}

# Numbers are compared in microns to 0.1 nm, so that either file may use its own database units.
proc number { value } {
  if { ![string is double -strict $value] } {
    error "'$value' is not a number"
  }
  set text [format %.4f $value]
  if { $text == 0 } {
    return 0
  }
  return [regsub {\.?0+$} $text ""]
}

# Tokens of one statement, up to its semicolon
proc statement { } {
  global tokens at
  set words {}
  while { $at < [llength $tokens] } {
    set token [lindex $tokens $at]
    incr at
    if { $token eq ";" } {
      return $words
    }
    lappend words $token
  }
  error "file ends inside a statement"
}

proc next_token { } {
  global tokens at
  if { $at >= [llength $tokens] } {
    error "file ends inside a block"
  }
  set token [lindex $tokens $at]
  incr at
  return $token
}

# Shapes of a PORT or OBS block, each as its layer and its geometry, up to the block's END
proc geometry { } {
  set shapes {}
  set layer ""
  while { [set keyword [next_token]] ne "END" } {
    set words [statement]
    if { [lindex $words 0] eq "MASK" } {
      set mask "MASK [lindex $words 1] "
      set words [lrange $words 2 end]
    } else {
      set mask ""
    }
    switch -- $keyword {
      LAYER {
        set layer [join $words]
      }
      RECT {
        if { [llength $words] != 4 || $layer eq "" } {
          error "RECT {$words} without a layer or with other than four numbers"
        }
        lassign [lmap value $words { number $value }] x1 y1 x2 y2
        set box [list [expr { min($x1, $x2) }] [expr { min($y1, $y2) }] [expr { max($x1, $x2) }] [expr { max($y1, $y2) }]]
        lappend shapes "$layer ${mask}RECT [lmap value $box { number $value }]"
      }
      POLYGON {
        lappend shapes "$layer ${mask}POLYGON [lmap value $words { number $value }]"
      }
      VIA {
        if { [llength $words] != 3 } {
          error "VIA {$words} is not a point and a name"
        }
        lassign $words x y name
        lappend shapes "${mask}VIA $name [number $x] [number $y]"
      }
      CLASS {
        lappend shapes "CLASS [join $words]"
      }
      default {
        error "$keyword in a geometry block is not read by this check"
      }
    }
  }
  return $shapes
}

# One abstract: the footprint, pins and obstructions of every macro in it
proc read_abstract { file } {
  global tokens at
  set channel [open $file r]
  set text [read $channel]
  close $channel
  regsub -all -line {#.*$} $text "" text
  set tokens [regexp -all -inline {[^\s;]+|;} $text]
  set at 0
  set macros {}
  while { $at < [llength $tokens] } {
    set keyword [next_token]
    switch -- $keyword {
      VERSION - BUSBITCHARS - DIVIDERCHAR - NAMESCASESENSITIVE - MANUFACTURINGGRID {
        statement
      }
      UNITS - PROPERTYDEFINITIONS {
        while { [lindex $tokens $at] ne "END" } {
          statement
        }
        if { [lindex $tokens $at+1] ne $keyword } {
          error "$keyword block ends with END [lindex $tokens $at+1]"
        }
        incr at 2
      }
      MACRO {
        set name [next_token]
        if { [dict exists $macros $name] } {
          error "macro $name is defined twice"
        }
        dict set macros $name [read_macro $name]
      }
      END {
        if { [next_token] ne "LIBRARY" || $at < [llength $tokens] } {
          error "stray END before the end of the file"
        }
      }
      default {
        error "$keyword at the top level is not read by this check"
      }
    }
  }
  return $macros
}

proc read_macro { name } {
  set footprint [dict create MACRO $name]
  set pins {}
  set obstructions {}
  while { [set keyword [next_token]] ne "END" } {
    switch -- $keyword {
      CLASS - FOREIGN - ORIGIN - SIZE - SYMMETRY - SITE - SOURCE - EEQ - LEQ - FIXEDMASK - PROPERTY {
        set words [lmap word [statement] { expr { [string is double -strict $word] ? [number $word] : $word } }]
        dict lappend footprint $keyword [join $words]
      }
      PIN {
        set pin_name [next_token]
        set attributes {}
        set shapes {}
        set ports 0
        set antennas {}
        set model OXIDE1
        while { [set pin_keyword [next_token]] ne "END" } {
          switch -glob -- $pin_keyword {
            DIRECTION - USE - SHAPE - MUSTJOIN - NETEXPR - SUPPLYSENSITIVITY - GROUNDSENSITIVITY - TAPERRULE - PROPERTY {
              dict set attributes $pin_keyword [join [statement]]
            }
            ANTENNAMODEL {
              set model [statement]
              if { ![regexp {^OXIDE[1-4]$} $model] } {
                error "ANTENNAMODEL {$model} in pin $pin_name is not an oxide model"
              }
            }
            ANTENNAPARTIALMETALAREA - ANTENNAPARTIALMETALSIDEAREA - ANTENNAPARTIALCUTAREA - ANTENNADIFFAREA -
            ANTENNAGATEAREA - ANTENNAMAXAREACAR - ANTENNAMAXSIDEAREACAR - ANTENNAMAXCUTCAR {
              set words [statement]
              set value [lindex $words 0]
              set layer -
              if { [llength $words] == 3 && [lindex $words 1] eq "LAYER" } {
                set layer [lindex $words 2]
              } elseif { [llength $words] != 1 || [string match ANTENNAMAX* $pin_keyword] } {
                error "$pin_keyword {$words} in pin $pin_name is not a value with a layer"
              }
              if { ![string is double -strict $value] } {
                error "$pin_keyword {$words} in pin $pin_name has no number"
              }
              set oxide -
              if { $pin_keyword eq "ANTENNAGATEAREA" || [string match ANTENNAMAX* $pin_keyword] } {
                set oxide $model
              }
              set key [list $pin_keyword $layer $oxide]
              if { [dict exists $antennas $key] } {
                error "pin $pin_name has $key twice"
              }
              dict set antennas $key $value
            }
            PORT {
              lappend shapes {*}[geometry]
              incr ports
            }
            default {
              error "$pin_keyword in pin $pin_name is not read by this check"
            }
          }
        }
        if { [next_token] ne $pin_name } {
          error "pin $pin_name ends with another name"
        }
        dict set attributes PORTS $ports
        dict set pins $pin_name [list $attributes [lsort $shapes] $antennas]
      }
      OBS {
        lappend obstructions {*}[geometry]
      }
      default {
        error "$keyword in macro $name is not read by this check"
      }
    }
  }
  if { [next_token] ne $name } {
    error "macro $name ends with another name"
  }
  if { ![dict exists $footprint ORIGIN] } {
    dict set footprint ORIGIN [list "0 0"]
  }
  return [dict create footprint $footprint pins $pins obstructions [lsort $obstructions]]
}

# Entries of two sorted lists that the other lacks, counted as multisets
proc only_in { first second } {
  set counts {}
  foreach entry $second {
    dict incr counts $entry
  }
  set extra {}
  foreach entry $first {
    if { [dict exists $counts $entry] && [dict get $counts $entry] > 0 } {
      dict incr counts $entry -1
    } else {
      lappend extra $entry
    }
  }
  return $extra
}

# Count of differences with the first five
proc differences { entries } {
  set count [llength $entries]
  set shown "$count [expr { $count == 1 ? "difference" : "differences" }]: [join [lrange $entries 0 4] {; }]"
  if { $count > 5 } {
    append shown "; and [expr { $count - 5 }] more"
  }
  return $shown
}

set rows {}
proc row { name result detail } {
  global rows
  lappend rows [list $name $result $detail]
}

# Both files, with one macro each
lassign $argv first_file second_file
set first_name [file tail $first_file]
set second_name [file tail $second_file]
if { $first_name eq $second_name } {
  set first_name old
  set second_name new
}
set abstracts {}
set misses {}
foreach file [list $first_file $second_file] {
  if { [catch { read_abstract $file } macros] } {
    lappend misses "[file tail $file]: $macros"
    continue
  }
  if { [dict size $macros] != 1 } {
    lappend misses "[file tail $file] has [dict size $macros] macros"
    continue
  }
  lappend abstracts [lindex [dict values $macros] 0]
}
if { $misses ne {} } {
  row "compare read" FAIL [join $misses "; "]
} else {
  lassign $abstracts first second
  set pin_shapes [lmap abstract $abstracts {
    set count 0
    foreach pin [dict values [dict get $abstract pins]] {
      incr count [llength [lindex $pin 1]]
    }
    set count
  }]
  set obstruction_shapes [lmap abstract $abstracts { llength [dict get $abstract obstructions] }]
  set antenna_statements [lmap abstract $abstracts {
    set count 0
    foreach pin [dict values [dict get $abstract pins]] {
      incr count [dict size [lindex $pin 2]]
    }
    set count
  }]
  row "compare read" pass "[join $pin_shapes { and }] pin shapes, [join $obstruction_shapes { and }] obstruction shapes,\
    [join $antenna_statements { and }] antenna statements"

  # Footprint: name, class, foreign cell, origin, size, symmetry and site
  set misses {}
  set first_footprint [dict get $first footprint]
  set second_footprint [dict get $second footprint]
  foreach keyword [lsort -unique [concat [dict keys $first_footprint] [dict keys $second_footprint]]] {
    set values {}
    foreach footprint [list $first_footprint $second_footprint] {
      lappend values [expr { [dict exists $footprint $keyword] ? [join [dict get $footprint $keyword] ", "] : "none" }]
    }
    if { [lindex $values 0] ne [lindex $values 1] } {
      lappend misses "$keyword [lindex $values 0] in $first_name, [lindex $values 1] in $second_name"
    }
  }
  if { $misses eq {} } {
    set summary [lmap keyword {MACRO CLASS FOREIGN SIZE ORIGIN SYMMETRY SITE} {
      expr { [dict exists $first_footprint $keyword] ? "$keyword [join [dict get $first_footprint $keyword] {, }]" : [continue] }
    }]
    row "compare footprint" pass [join $summary ", "]
  } else {
    row "compare footprint" FAIL [differences $misses]
  }

  # Pins: names, direction, use, and every shape by layer and rectangle
  set misses {}
  set antenna_rows {}
  set first_pins [dict get $first pins]
  set second_pins [dict get $second pins]
  foreach name [lsort -dictionary [dict keys $first_pins]] {
    if { ![dict exists $second_pins $name] } {
      lappend misses "$name only in $first_name"
      continue
    }
    lassign [dict get $first_pins $name] first_attributes first_shapes first_antennas
    lassign [dict get $second_pins $name] second_attributes second_shapes second_antennas
    foreach keyword [lsort -unique [concat [dict keys $first_attributes] [dict keys $second_attributes]]] {
      set values [lmap attributes [list $first_attributes $second_attributes] {
        expr { [dict exists $attributes $keyword] ? [dict get $attributes $keyword] : "none" }
      }]
      if { [lindex $values 0] ne [lindex $values 1] } {
        lappend misses "$name $keyword [lindex $values 0] in $first_name, [lindex $values 1] in $second_name"
      }
    }
    foreach shape [only_in $first_shapes $second_shapes] {
      lappend misses "$name $shape only in $first_name"
    }
    foreach shape [only_in $second_shapes $first_shapes] {
      lappend misses "$name $shape only in $second_name"
    }

    # Antenna figures follow the new wiring, so they are listed and not held equal.
    foreach key [lsort -unique [concat [dict keys $first_antennas] [dict keys $second_antennas]]] {
      set values [lmap antennas [list $first_antennas $second_antennas] {
        if { [dict exists $antennas $key] } { dict get $antennas $key } else { string cat none }
      }]
      lassign $values first_value second_value
      if { "none" in $values || $first_value != $second_value } {
        lappend antenna_rows [list $name {*}$key $first_value $second_value]
      }
    }
  }
  foreach name [lsort -dictionary [dict keys $second_pins]] {
    if { ![dict exists $first_pins $name] } {
      lappend misses "$name only in $second_name"
    }
  }
  if { $misses eq {} } {
    row "compare pins" pass "[dict size $first_pins] pins equal in direction, use and shapes (antenna figures listed apart)"
  } else {
    row "compare pins" FAIL [differences $misses]
  }
  set antenna_pins [llength [lsort -unique [lmap antenna_row $antenna_rows { lindex $antenna_row 0 }]]]
  set antenna_count "[llength $antenna_rows] antenna statements differ on $antenna_pins pins\
    ([llength [lsearch -all -index 4 $antenna_rows none]] only in $second_name,\
    [llength [lsearch -all -index 5 $antenna_rows none]] only in $first_name)"
  row "compare antenna" pass "$antenna_count, listed and not held equal"

  # Obstructions by layer and rectangle
  set first_only [only_in [dict get $first obstructions] [dict get $second obstructions]]
  set second_only [only_in [dict get $second obstructions] [dict get $first obstructions]]
  if { $first_only eq {} && $second_only eq {} } {
    set layers [lsort -unique [lmap shape [dict get $first obstructions] { lindex $shape 0 }]]
    row "compare obstructions" pass "[llength [dict get $first obstructions]] shapes equal on [join $layers {, }]"
  } else {
    set misses [concat [lmap shape $first_only { string cat "$shape only in $first_name" }] \
      [lmap shape $second_only { string cat "$shape only in $second_name" }]]
    row "compare obstructions" FAIL [differences $misses]
  }
}

# Antenna list, also written to ANTENNA.txt when it is given
set antenna_file [lindex $argv 2]
if { $antenna_file ne "" } {
  file delete $antenna_file
}
set lines [list "old: $first_file" "new: $second_file"]
if { [info exists antenna_rows] } {
  set table_format "%-18s %-28s %-10s %-7s %12s %12s"
  lappend lines [format $table_format pin statement layer model old new]
  foreach antenna_row $antenna_rows {
    lappend lines [format $table_format {*}$antenna_row]
  }
  lappend lines $antenna_count
  if { $antenna_file ne "" } {
    set channel [open $antenna_file w]
    puts $channel [join $lines \n]
    close $channel
  }
}
puts [join $lines \n]

# Results
puts [format "%-20s %-6s %s" check result detail]
set failed {}
foreach entry $rows {
  lassign $entry name result detail
  puts [format "%-20s %-6s %s" $name $result $detail]
  if { $result ne "pass" } {
    lappend failed $name
  }
}
if { $failed ne {} } {
  puts "FAILED: [join $failed {, }]"
  exit 1
}
puts "lef compare: all passed"
