# VSS straps on M8 in the 1 GHz grade
# The bump array starts with VDD 12.5 um from the south edge and VSS 37.5 um from it, so the rows of the south band
# drew their VSS current through 25 um to 35 um of M5 and M7 straps, and at 1.0 GHz VSS read 2.78% of drop there.
# One VSS strap runs in each gap between two bundles, fed from the VSS bundles of M9 that cross it. A strap along
# the south edge, 1.3 um to 1.9 um below the first VDD bundle, was left out of the grid by pdngen without a message,
# since pdngen drops an M8 strap whose edge comes within 2.0 um of one drawn before it.
foreach gap {25.0 50.0} {
    add_pdn_stripe -grid core -layer M8 -nets VSS -width 1.6 -pitch $bump_pitch -offset [expr {$gap - $core_low}] \
        -number_of_straps 3
}
