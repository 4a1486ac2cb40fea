# Expect: skew. One register-file register is moved up its branch to the first net below the clk port.
set block [ord::get_db_block]
set clock_pin [[$block findInst u_csr.armed_reg] findITerm CLK]
set port_net [[$block findBTerm clk] getNet]
set net [$clock_pin getNet]
while {1} {
    set driver [[$net getFirstOutput] getInst]
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
        set input [$driver findITerm CLK]
    }
    if {[$input getNet] eq $port_net} break
    set net [$input getNet]
}
$clock_pin disconnect
$clock_pin connect $net
