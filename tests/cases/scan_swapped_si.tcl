# Swapped scan input case
read_db $::env(CASE_DB)
set block [ord::get_db_block]

# Pick two flops on different chains
# The twentieth flop of one chain and the tenth of the next trade their scan inputs, so both
# chains change length and the shift simulation must see it.
set picked {}
set chain_file [open $::env(CASE_CHAINS)]
set position 0
while {[gets $chain_file line] >= 0 && [llength $picked] < 2} {
  if {[string match "chain *" $line]} {
    set position 0
    continue
  }
  if {![string match "flop *" $line]} continue
  incr position
  if {$position == [expr {[llength $picked] == 0 ? 20 : 10}]} {
    lappend picked [string range $line 5 end]
    set position -1000000
  }
}
close $chain_file
if {[llength $picked] != 2} {
  error "case: no two chains of 20 flops in $::env(CASE_CHAINS)"
}

# Swap their scan inputs
lassign [lmap name $picked {$block findInst $name}] first second
if {$first eq "NULL" || $second eq "NULL"} {
  error "case: $picked not found in $::env(CASE_DB)"
}
set first_si [$first findITerm SI]
set second_si [$second findITerm SI]
set first_net [$first_si getNet]
set second_net [$second_si getNet]
$first_si disconnect
$second_si disconnect
$first_si connect $second_net
$second_si connect $first_net

file mkdir [file dirname $::env(CASE_OUT)]
write_db $::env(CASE_OUT)
puts "case: scan inputs of [join $picked { and }] swapped in $::env(CASE_OUT)"
