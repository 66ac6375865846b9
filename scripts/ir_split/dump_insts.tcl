# Dump instances
read_db $::env(DB)
set out [open $::env(OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    puts $out "[$inst getName]\t[[$inst getMaster] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}
close $out
puts "dumped [llength [[ord::get_db_block] getInsts]] instances"
