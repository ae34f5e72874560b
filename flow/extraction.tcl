# VIA RESISTANCE
# The database keeps no cut resistance, so the post-route extraction would see ideal vias. Each cut
# layer takes the RESISTANCE of the technology LEF, as the sign-off extraction does.
set stream [open $::env(TECH_LEF)]
set layer ""
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer [[ord::get_db_tech] findLayer $name]
  } elseif {$layer ne "NULL" && $layer ne "" && [$layer getType] eq "CUT"
            && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
    $layer setResistance $ohms
    utl::report "Extraction: [$layer getName] $ohms ohm a cut"
  }
}
close $stream
