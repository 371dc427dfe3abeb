# Port slack by interface

source [file join [file dirname [info script]] .. .. flow lib setup.tcl]

set corner $::env(PORT_CORNER)
set spef $::env(PORT_SPEF)

read_libraries [list $corner]
read_db $::env(PORT_ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $spef
puts "ports: $corner corner, func mode, parasitics [file tail $spef]"

# Report the worst setup and hold path of each interface
foreach {interface side ports} {
  adc      from {adc_data* adc_ovr}
  spi_in   from {spi_mosi spi_cs_n}
  spi_miso to   {spi_miso}
  soft     to   {out_data* out_valid out_sos}
} {
  foreach {check kind} {setup max hold min} {
    set paths [find_timing_paths -$side [get_ports $ports] -path_delay $kind -group_path_count 1]
    if {[llength $paths] == 0} {
      utl::error FLW 137 "No $check path for $interface at the $corner corner."
    }
    foreach path $paths {
      puts [format "port %-8s %-5s %-4s %9.3f ns  %s to %s" $interface $check $corner [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
