# CONGESTION MAP
set scale 2.0
set map [open $::env(CONGESTION_CSV)]
set tiles {}
set outlines {}
while {[gets $map line] >= 0} {
  set fields [split $line ,]
  switch [lindex $fields 0] {
    die { lassign [lrange $fields 1 4] die_x0 die_y0 die_x1 die_y1 }
    block - keepout { lappend outlines [lrange $fields 1 4] }
    tile { lappend tiles [lrange $fields 1 8] }
  }
}
close $map

set dbu 1000.0
set width [expr {int(ceil(($die_x1 - $die_x0) / $dbu * $scale))}]
set height [expr {int(ceil(($die_y1 - $die_y0) / $dbu * $scale))}]
proc pixel {value} { return [expr {int($value / $::dbu * $::scale)}] }

# COLOURS
proc colour {ratio} {
  set stops {0.0 {20 20 90} 0.5 {30 160 60} 0.8 {230 220 40} 1.0 {220 30 30}}
  if {$ratio >= 1.0} { return {220 30 30} }
  foreach {low low_rgb high high_rgb} [list {*}[lrange $stops 0 3] {*}[lrange $stops 2 5] \
      {*}[lrange $stops 4 7]] {
    if {$ratio <= $high} {
      set part [expr {max(0.0, ($ratio - $low) / ($high - $low))}]
      return [lmap a $low_rgb b $high_rgb {expr {int($a + ($b - $a) * $part)}}]
    }
  }
}

# RASTER
set black [binary format c3 {0 0 0}]
set image [lrepeat $height [string repeat $black $width]]
proc fill {x0 y0 x1 y1 rgb} {
  set bytes [binary format c3 $rgb]
  for {set y $y0} {$y < $y1} {incr y} {
    set row [lindex $::image [expr {$::height - 1 - $y}]]
    set span [string repeat $bytes [expr {$x1 - $x0}]]
    set row [string replace $row [expr {3 * $x0}] [expr {3 * $x1 - 1}] $span]
    lset ::image [expr {$::height - 1 - $y}] $row
  }
}
foreach tile $tiles {
  lassign $tile x0 y0 x1 y1 h_use h_cap v_use v_cap
  set ratio [expr {max($h_cap > 0 ? double($h_use) / $h_cap : 0.0, $v_cap > 0 ? double($v_use) / $v_cap : 0.0)}]
  fill [pixel $x0] [pixel $y0] [pixel $x1] [pixel $y1] [colour $ratio]
}
# The partitions and the keep-out are drawn grey, because their obstructed
# tracks count as used.
foreach outline $outlines {
  lassign [lmap value $outline {pixel $value}] x0 y0 x1 y1
  fill $x0 $y0 $x1 $y1 {70 70 70}
  set x1 [expr {min($x1, $width - 1)}]
  set y1 [expr {min($y1, $height - 1)}]
  fill $x0 $y0 [expr {$x1 + 1}] [expr {$y0 + 1}] {255 255 255}
  fill $x0 $y1 [expr {$x1 + 1}] [expr {$y1 + 1}] {255 255 255}
  fill $x0 $y0 [expr {$x0 + 1}] [expr {$y1 + 1}] {255 255 255}
  fill $x1 $y0 [expr {$x1 + 1}] [expr {$y1 + 1}] {255 255 255}
}

# PNG
proc chunk {type data} {
  set crc [zlib crc32 $type$data]
  return [binary format I [string length $data]]$type$data[binary format I $crc]
}
set raw ""
foreach row $image {
  append raw [binary format c 0] $row
}
set png [open $::env(CONGESTION_PNG) wb]
puts -nonewline $png [binary format c8 {-119 80 78 71 13 10 26 10}]
puts -nonewline $png [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $png [chunk IDAT [zlib compress $raw 9]]
puts -nonewline $png [chunk IEND ""]
close $png
puts "congestion map $width x $height pixels, [llength $tiles] tiles"
