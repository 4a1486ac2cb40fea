# Expect: scan_chains. One flop is hung on scan_in[0], which makes a stitched design of a single short chain.
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[0]}] getNet]
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si ne "NULL"} {
        $si connect $net
        break
    }
}
