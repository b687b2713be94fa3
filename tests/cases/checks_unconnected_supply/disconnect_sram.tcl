# The header SRAM's VDD pin taken off its net
set block [ord::get_db_block]
[[$block findInst u_header.u_ram] findITerm VDD] disconnect
