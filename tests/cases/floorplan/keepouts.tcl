# Expect: keepouts. A row is laid across the top halo of a macro.
set block [ord::get_db_block]
set box [[$block findInst u_bank_cw.u_sram2.u_macro] getBBox]
set site [[lindex [$block getRows] 0] getSite]
odb::dbRow_create $block intruder $site [$box xMin] [$box yMax] R0 HORIZONTAL 40 [$site getWidth]
