# Expect: scan_chains. scan_out[5] is cut off the end of its chain, which leaves seven chains.
set block [ord::get_db_block]
set port [$block findBTerm {scan_out[5]}]
$port disconnect
$port connect [odb::dbNet_create $block cut_scan_out]
