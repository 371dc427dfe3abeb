# Hand-off manifest

lassign $argv out_dir
set split [lsearch -exact $argv --]
set corners [lrange $argv 1 [expr {$split - 1}]]
set modes [lrange $argv [expr {$split + 1}] end]
set top gaura_wpmr

# Views by file, with what each one covers
set views [list \
  $top.gds "layout with seal ring and fill" "every corner and mode" \
  $top.lef "abstract" "every corner and mode" \
  $top.v "netlist without physical-only cells" "every corner and mode" \
  ${top}_physical.v "netlist with physical-only cells" "every corner and mode"]
foreach corner $corners {
  lappend views ${top}_$corner.lib "timing model" "$corner, mode func"
}
foreach corner $corners {
  lappend views ${top}_$corner.spef "parasitics" $corner
}
foreach mode $modes {
  lappend views ${top}_$mode.sdc "constraints" "mode $mode"
}

# Fail on a missing or empty view before writing anything
foreach {name view covers} $views {
  set path [file join $out_dir $name]
  if {![file isfile $path] || [file size $path] == 0} {
    puts stderr "manifest: $path is missing or empty"
    exit 1
  }
}

set channel [open [file join $out_dir manifest.txt] w]
puts $channel "# Hand-off views of $top, listed by flow/handoff_manifest.tcl"
puts $channel [format "%-36s %-36s %-36s %12s" File View "Corner or mode" Bytes]
foreach {name view covers} $views {
  puts $channel [format "%-36s %-36s %-36s %12d" $name $view $covers [file size [file join $out_dir $name]]]
}
close $channel
