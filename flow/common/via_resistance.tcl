# Via resistance for extraction

# Give the cuts the kit's via resistance, as the platform's setRC.tcl states
# it, because the extraction rules file has none
proc set_via_resistance {} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    set cut [$tech findLayer $layer]
    if {$cut ne "NULL"} {
      $cut setResistance $ohms
    }
  }
}
