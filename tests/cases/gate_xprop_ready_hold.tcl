# Bad input for the four-state reset check: the ll_tx_ready register loses its reset and only holds its value.
# Its synchronous reset goes with the D pin; an asynchronous clear (RESETN) is tied to the inactive level of its
# set pin, so that neither reset reaches the register.
# expect: ll_tx_ready unknown
read_db $::env(IN_ODB)
set block [ord::get_db_block]

# From the port back through buffers and inverters to its register
set net [[$block findBTerm ll_tx_ready] getNet]
for {set step 0} {$step < 8} {incr step} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver == ""} {
    utl::error CHK 33 "ll_tx_ready has no register behind it"
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^(SDFH|DFF)} $master]} {
    break
  }
  set net [[$driver findITerm A] getNet]
}
set data [$driver findITerm D]
$data disconnect
$data connect [[$driver findITerm QN] getNet]
puts "[$driver getName] ($master) now takes its own QN on D"
set clear [$driver findITerm RESETN]
if {$clear != "NULL"} {
  set set_pin [$driver findITerm SETN]
  if {$set_pin == "NULL" || [$set_pin getNet] == "NULL"} {
    utl::error CHK 34 "[$driver getName] has RESETN but no connected SETN to take its inactive level from"
  }
  set inactive [$set_pin getNet]
  $clear disconnect
  $clear connect $inactive
  puts "[$driver getName] RESETN now on [$inactive getName], the net of its SETN"
}
write_db $::env(OUT_ODB)
