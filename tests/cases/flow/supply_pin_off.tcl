# VDD pin of the first macro, off its net
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} break
}
set pin [$inst findITerm VDD]
$pin disconnect
puts "case: [$pin getName] disconnected"
