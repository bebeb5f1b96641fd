# A bad start for the base digest: release 1.1's final database with its
# first filler, in name order, moved one site east.
read_db $::env(DIGEST_CASE_START)
set block [ord::get_db_block]
set fillers [lsort [lmap inst [$block getInsts] {
  expr {[string match FILLER* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
set filler [$block findInst [lindex $fillers 0]]
lassign [$filler getLocation] x y
$filler setLocation [expr {$x + 54}] $y
puts "moved [$filler getName] from ($x, $y) to ([expr {$x + 54}], $y)"
write_db $::env(DIGEST_CASE_DB)
