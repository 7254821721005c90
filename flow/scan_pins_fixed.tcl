# Scan ports at the places of a reference layout

# The grade keeps the pins of the layout that a top was built against, so
# the scan ports, which the 83.3 MHz flow lets the pin placer spread along
# their chains, are placed and fixed where that layout has them.
set reference $::env(PIN_REFERENCE_DEF)
set file [open $reference]
set in_pins 0
set name ""
set placed {}
while {[gets $file line] >= 0} {
    if {!$in_pins} {
        if {[regexp {^PINS } $line]} {
            set in_pins 1
        }
        continue
    }
    if {[regexp {^END PINS} $line]} {
        break
    }
    if {[regexp {^\s*- (\S+) \+ NET} $line -> pin]} {
        set name $pin
    } elseif {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
        set shape [list $layer $x0 $y0 $x1 $y1]
    } elseif {[regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> kind x y orient]} {
        if {[regexp {^scan_(in|out)\[} $name]} {
            if {$orient ne "N"} {
                error "scan_pins_fixed: $name has orientation $orient in $reference"
            }
            lappend placed $name [list {*}$shape $x $y]
        }
    }
}
close $file
if {[llength $placed] != 64} {
    error "scan_pins_fixed: expected 32 scan ports in $reference, found [expr {[llength $placed] / 2}]"
}

# Give each port the shape that the reference has, fixed
# place_pin rounds a shape to its own grid, so the pin shapes are made here.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
foreach {name shape} $placed {
    lassign $shape layer x0 y0 x1 y1 x y
    set bterm [$block findBTerm $name]
    foreach old [$bterm getBPins] {
        odb::dbBPin_destroy $old
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    $bpin setPlacementStatus FIRM
}
puts "scan_pins_fixed: [expr {[llength $placed] / 2}] scan ports placed as in $reference"
