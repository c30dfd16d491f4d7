# With fixed_last, the last column takes its title's width, so that a long path name does not widen the rules.
proc print_table {header rows {fixed_last 0}} {
  set widths [lmap title $header { string length $title }]
  foreach row $rows {
    set widths [lmap width $widths value $row { expr {max($width, [string length $value])} }]
  }
  if {$fixed_last} {
    lset widths end [string length [lindex $header end]]
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  puts $rule
  puts [string trimright [join [lmap width $widths title $header { format %-*s $width $title }] "  "]]
  puts $rule
  foreach row $rows {
    puts [string trimright [join [lmap width $widths value $row { format %-*s $width $value }] "  "]]
  }
  puts $rule
}
