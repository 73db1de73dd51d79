# VSS straps on M8 in the 1 GHz grade
# The bump array starts with VDD 12.5 um from the south edge and VSS 37.5 um from it, so the rows of the south band
# drew their VSS current through 30 um of M5 and M7 straps. That band read 19.5 mV of drop at 1.0 GHz, against 3 mV
# to 9 mV beside the VSS bundles. One VSS strap runs along the south edge and one in each gap between two bundles,
# each fed from the VSS bundles of M9 that cross it.
set south_strap 3.6
add_pdn_stripe -grid core -layer M8 -nets VSS -width 1.6 -pitch $bump_pitch -offset [expr {$south_strap - $core_low}] \
    -number_of_straps 1
foreach gap {25.0 50.0} {
    add_pdn_stripe -grid core -layer M8 -nets VSS -width 1.6 -pitch $bump_pitch -offset [expr {$gap - $core_low}] \
        -number_of_straps 3
}
