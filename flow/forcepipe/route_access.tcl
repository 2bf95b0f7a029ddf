# Cells that detailed routing could not reach, moved before the route is started again

# In run top-route-1 the router ended its first pass with DRT-0206 on four j-buffer read nets: the
# route reached each SRAM pin but not the pin of its one load, which sat beside the SRAM with no
# free access point left. Each such load moves two sites along its row, and its nets are routed
# again globally before detailed routing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set moved {}

global_route -start_incremental
foreach name $::env(ROUTE_ACCESS_CELLS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "route access: no cell $name, nothing moved"
    continue
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 2 * $site_width}] $y
  lappend moved $name
}
detailed_placement
check_placement
global_route -end_incremental
puts "route access: moved [llength $moved] cells: $moved"

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
