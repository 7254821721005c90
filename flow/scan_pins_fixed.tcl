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

# Place each port with the shape and centre that the reference gives
set micron [[ord::get_db_block] getDbUnitsPerMicron]
foreach {name shape} $placed {
    lassign $shape layer x0 y0 x1 y1 x y
    set width [expr {double($x1 - $x0) / $micron}]
    set height [expr {double($y1 - $y0) / $micron}]
    set centre_x [expr {($x + ($x0 + $x1) / 2.0) / $micron}]
    set centre_y [expr {($y + ($y0 + $y1) / 2.0) / $micron}]
    place_pin -pin_name $name -layer $layer -location [list $centre_x $centre_y] -pin_size [list $width $height]
}
puts "scan_pins_fixed: [expr {[llength $placed] / 2}] scan ports placed as in $reference"
