# Global-route capacity and usage of each gcell of a routed database, for the congestion map
set database $::env(CHECK_DATABASE)
set table $::env(TABLE)
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]
source flow/congestion_map.tcl
if {![write_congestion_map $block $table {}]} {
  error "$database holds no global-route usage"
}
