# Functional ECO: database of the spliced layout

foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)

# Check the placement, the routes and the antennas
check_placement
if {![design_is_routed]} {
    error "eco_import: the spliced layout has unrouted nets"
}
set report $::env(ECO_OUT)/antennas.rpt
check_antennas -report_file $report
set file [open $report]
set violations [regexp -all {Net: } [read $file]]
close $file
if {$violations} {
    error "eco_import: $violations nets break the antenna rule, see $report"
}

write_db $::env(ECO_DB)
puts "eco_import: $::env(ECO_DEF) written as $::env(ECO_DB), no antenna violation"
