foreach lef $::env(CASE_LEFS) {
  read_lef $lef
}
read_def $::env(CASE_DEF)

# One buffer more on the clock net of the first bank, with an output net that
# has nothing on it.
set block [ord::get_db_block]
set bank_clock [[$block findInst u_bank0.u_ram] findITerm clk]
set clock_net [$bank_clock getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clock_case_buffer]
set output_net [odb::dbNet_create $block clock_case_net]
$output_net setSigType CLOCK
[$buffer findITerm A] connect $clock_net
[$buffer findITerm Y] connect $output_net
set box [$bank_clock getBBox]
$buffer setLocation [$box xMin] [$box yMin]
$buffer setPlacementStatus PLACED
puts "clock case: [$buffer getName] added on [$clock_net getName], its output [$output_net getName] left without loads"

write_def $::env(CASE_OUT)
