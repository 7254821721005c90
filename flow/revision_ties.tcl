# Revision ties

# Keep the eight revision tie cells as the RTL has them
# The flow's tie repair would replace them by tie cells of its own, so that
# no metal-only change could flip a bit by its cell name. Each stays one
# cell beside the read multiplexer gate that it drives.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "u_cmd.u_revision.gen_bit*.u_tie" [$inst getName]]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                $net setDoNotTouch 1
            }
        }
        incr kept
    }
}
if {$kept != 8} {
    error "revision_ties: expected 8 revision tie cells, found $kept"
}
puts "revision_ties: $kept revision tie cells kept"
