source flow/open.tcl

# place_pin centres each pin shape inside the die edge and says so for every pin
suppress_message PPL 70
source $plan/pins.tcl

set unplaced 0
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0 || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        incr unplaced
    }
}
if {$unplaced} {
    error "$unplaced ports have no pin"
}
source flow/save.tcl
