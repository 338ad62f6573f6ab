read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(SKEW_DEF)

# LATE MACRO CLOCK
# The read clock of the first macro goes through a chain of buffers placed beside its pin.
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} break
}
set pin [$inst findITerm rclk]
set net [$pin getNet]
$pin disconnect
set box [$pin getBBox]
for {set i 0} {$i < 8} {incr i} {
    set delay [odb::dbInst_create $block $buffer "late_rclk_$i"]
    $delay setLocation [$box xMin] [$box yMin]
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block "late_rclk_$i"]
    [$delay findITerm Y] connect $net
}
$pin connect $net
puts "[$inst getName]/rclk now follows 8 buffers"
write_def $::env(BAD_DEF)
