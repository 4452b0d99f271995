# Netlist change of revision 2 on spare cells. Every used spare and every net it joins is named here.
# A pin that is connected leaves its old net first, and a net that does not exist yet is created.

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc eco_connect {inst_name pin_name net_name} {
  global eco_used eco_cells
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin_name"
  }
  set net [eco_net $net_name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
  }
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  if {[lsearch -exact $eco_cells $inst_name] < 0} {
    lappend eco_cells $inst_name
  }
}

# Records the function of a used cell for the change list.
proc eco_use {inst_name role} {
  global eco_used
  dict set eco_used $inst_name $role
}

proc eco_rename {inst_name new_name} {
  global eco_renamed
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  $inst rename $new_name
  dict set eco_renamed $new_name $inst_name
}

set eco_used [dict create]
set eco_cells {}
set eco_renamed [dict create]

# LOCK HISTORY AND FALLING EDGES
# Each band cluster takes two lanes: lane a through an inverter on its history and a NOR2, lane b
# through an inverter on its lock and the AND term of the A21OI, whose OR input takes lane a. The
# A21OI thus gives no fall on either lane. The lock nets are the last nets before the rate estimator's
# count, so each gains two loads in the band and keeps its route.
set lanes {
  spare_band_c12 0 u_rate_estimator/net1427  1 u_rate_estimator/net1425  net506
  spare_band_c13 2 u_rate_estimator/net1423  3 u_rate_estimator/net1421  net520
  spare_band_c11 4 {sts_lock\[4\]}           6 {sts_lock\[6\]}           net497
  spare_band_c14 5 {sts_lock\[5\]}           7 {sts_lock\[7\]}           net539
  spare_band_c04 8 {sts_lock\[8\]}           9 {sts_lock\[9\]}           net425
  spare_band_c05 10 {sts_lock\[10\]}         11 {sts_lock\[11\]}         u_rate_estimator/net430
  spare_band_c06 14 u_rate_estimator/net1238 15 u_rate_estimator/net1236 net443
}
foreach {cluster lane_a lock_a lane_b lock_b reset} $lanes {
  foreach {flop lane lock} [list flop_0 $lane_a $lock_a flop_1 $lane_b $lock_b] {
    eco_connect ${cluster}_$flop D $lock
    eco_connect ${cluster}_$flop RESET_B $reset
    eco_use ${cluster}_$flop "lock_history_$lane"
  }
  set history_a [[[[ord::get_db_block] findInst ${cluster}_flop_0] findITerm Q] getNet]
  set history_b [[[[ord::get_db_block] findInst ${cluster}_flop_1] findITerm Q] getNet]

  eco_connect ${cluster}_inv_0 A [$history_a getName]
  eco_connect ${cluster}_inv_0 Y eco1_history_low_$lane_a
  eco_use ${cluster}_inv_0 "history_low_$lane_a"

  eco_connect ${cluster}_nor2_0 A eco1_history_low_$lane_a
  eco_connect ${cluster}_nor2_0 B $lock_a
  eco_connect ${cluster}_nor2_0 Y eco1_fall_$lane_a
  eco_use ${cluster}_nor2_0 "fall_$lane_a"

  eco_connect ${cluster}_inv_1 A $lock_b
  eco_connect ${cluster}_inv_1 Y eco1_lock_low_$lane_b
  eco_use ${cluster}_inv_1 "lock_low_$lane_b"

  eco_connect ${cluster}_a21oi_0 A1 [$history_b getName]
  eco_connect ${cluster}_a21oi_0 A2 eco1_lock_low_$lane_b
  eco_connect ${cluster}_a21oi_0 B1 eco1_fall_$lane_a
  eco_connect ${cluster}_a21oi_0 Y eco1_no_fall_${lane_a}_$lane_b
  eco_use ${cluster}_a21oi_0 "no_fall_${lane_a}_$lane_b"
}

# The output of spare_band_c03_inv_0 lies under a Metal2 wire of u_rate_estimator/seed[14], which
# holds its route, so lane 13's fall comes from the cluster's multiplexer and the pair's from its
# second NOR2.
set lane_clusters [concat $lanes {spare_band_c03 12 u_rate_estimator/net1242 13 u_rate_estimator/net1240 u_rate_estimator/net404}]
foreach {flop lane lock} {flop_0 12 u_rate_estimator/net1242 flop_1 13 u_rate_estimator/net1240} {
  eco_connect spare_band_c03_$flop D $lock
  eco_connect spare_band_c03_$flop RESET_B u_rate_estimator/net404
  eco_use spare_band_c03_$flop "lock_history_$lane"
}
set history_12 [[[[ord::get_db_block] findInst spare_band_c03_flop_0] findITerm Q] getNet]
set history_13 [[[[ord::get_db_block] findInst spare_band_c03_flop_1] findITerm Q] getNet]

eco_connect spare_band_c03_inv_1 A [$history_12 getName]
eco_connect spare_band_c03_inv_1 Y eco1_history_low_12
eco_use spare_band_c03_inv_1 history_low_12

eco_connect spare_band_c03_nor2_0 A eco1_history_low_12
eco_connect spare_band_c03_nor2_0 B u_rate_estimator/net1242
eco_connect spare_band_c03_nor2_0 Y eco1_fall_12
eco_use spare_band_c03_nor2_0 fall_12

eco_connect spare_band_c03_mux2_0 S u_rate_estimator/net1240
eco_connect spare_band_c03_mux2_0 A0 [$history_13 getName]
eco_connect spare_band_c03_mux2_0 X eco1_fall_13
eco_use spare_band_c03_mux2_0 fall_13

eco_connect spare_band_c03_nor2_1 A eco1_fall_12
eco_connect spare_band_c03_nor2_1 B eco1_fall_13
eco_connect spare_band_c03_nor2_1 Y eco1_no_fall_12_13
eco_use spare_band_c03_nor2_1 no_fall_12_13

# FALL TREE
# NAND2 and NOR2 alternate, so that fall_any is 1 in a cycle in which any lane's lock fell. The gates
# are those whose output pins no held Metal2 wire covers, which rules out the NAND2 of c03 to c06,
# c13 and c14 and the second NAND2 of c12.
eco_connect spare_band_c11_nand2_1 A eco1_no_fall_4_6
eco_connect spare_band_c11_nand2_1 B eco1_no_fall_0_1
eco_connect spare_band_c11_nand2_1 Y eco1_fall_north_west
eco_use spare_band_c11_nand2_1 fall_north_west

eco_connect spare_band_c12_nand2_0 A eco1_no_fall_2_3
eco_connect spare_band_c12_nand2_0 B eco1_no_fall_5_7
eco_connect spare_band_c12_nand2_0 Y eco1_fall_north_east
eco_use spare_band_c12_nand2_0 fall_north_east

eco_connect spare_band_c02_nand2_1 A eco1_no_fall_12_13
eco_connect spare_band_c02_nand2_1 B eco1_no_fall_8_9
eco_connect spare_band_c02_nand2_1 Y eco1_fall_south_west
eco_use spare_band_c02_nand2_1 fall_south_west

eco_connect spare_band_c05_nand2_1 A eco1_no_fall_10_11
eco_connect spare_band_c05_nand2_1 B eco1_no_fall_14_15
eco_connect spare_band_c05_nand2_1 Y eco1_fall_south_east
eco_use spare_band_c05_nand2_1 fall_south_east

eco_connect spare_band_c12_nor2_1 A eco1_fall_north_west
eco_connect spare_band_c12_nor2_1 B eco1_fall_north_east
eco_connect spare_band_c12_nor2_1 Y eco1_no_fall_north
eco_use spare_band_c12_nor2_1 no_fall_north

eco_connect spare_band_c04_nor2_1 A eco1_fall_south_west
eco_connect spare_band_c04_nor2_1 B eco1_fall_south_east
eco_connect spare_band_c04_nor2_1 Y eco1_no_fall_south_local
eco_use spare_band_c04_nor2_1 no_fall_south_local

# The NOR2 alone took 1.79 ns at the slow corner over the 400 um to fall_any, 0.08 ns more than
# the period allows, so the cluster's buffer drives that net.
eco_connect spare_band_c04_buf_0 A eco1_no_fall_south_local
eco_connect spare_band_c04_buf_0 X eco1_no_fall_south
eco_use spare_band_c04_buf_0 no_fall_south

eco_connect spare_band_c11_nand2_0 A eco1_no_fall_north
eco_connect spare_band_c11_nand2_0 B eco1_no_fall_south
eco_connect spare_band_c11_nand2_0 Y eco1_fall_any
eco_use spare_band_c11_nand2_0 fall_any

# LOCK LOST FLAG
# u_sample_registers/_0869_ is the inverted EST_STATUS read strobe, the clear term of accepted_flag.
# A fall sets the flag, and a read without a fall in the same cycle clears it.
eco_connect spare_band_c10_flop_0 RESET_B net476
eco_use spare_band_c10_flop_0 lock_lost
set lock_lost [[[[ord::get_db_block] findInst spare_band_c10_flop_0] findITerm Q] getNet]

eco_connect spare_band_c10_a21oi_0 A1 [$lock_lost getName]
eco_connect spare_band_c10_a21oi_0 A2 u_sample_registers/_0869_
eco_connect spare_band_c10_a21oi_0 B1 eco1_fall_any
eco_connect spare_band_c10_a21oi_0 Y eco1_lock_lost_next_low
eco_use spare_band_c10_a21oi_0 lock_lost_next_low

eco_connect spare_band_c10_inv_0 A eco1_lock_lost_next_low
eco_connect spare_band_c10_inv_0 Y eco1_lock_lost_next
eco_use spare_band_c10_inv_0 lock_lost_next
eco_connect spare_band_c10_flop_0 D eco1_lock_lost_next

# READ PATH INTO RESPONSE_DATA[21]
# Bit 21 of a read of EST_STATUS is the flag. Every other access leaves the bit's old next state,
# which is 0 on such a read, so the second multiplexer takes 1 where the old bit is 1. The first
# multiplexer's A1 stays on its tie-low net.
eco_connect spare_band_c10_mux2_0 S u_sample_registers/_0869_
eco_connect spare_band_c10_mux2_0 A0 [$lock_lost getName]
eco_connect spare_band_c10_mux2_0 X eco1_status_lock_lost
eco_use spare_band_c10_mux2_0 status_lock_lost

# The old bit's gate lies 300 um from the nearest free multiplexer, so the buffer of c12, on the way,
# drives that distance.
eco_connect spare_band_c12_buf_0 A u_sample_registers/_0126_
eco_connect spare_band_c12_buf_0 X eco1_response_data_21_old
eco_use spare_band_c12_buf_0 response_data_21_old

eco_connect spare_band_c11_mux2_0 S eco1_response_data_21_old
eco_connect spare_band_c11_mux2_0 A0 eco1_status_lock_lost
eco_connect spare_band_c11_mux2_0 A1 spare_band_c11_tiehi_0_net
eco_connect spare_band_c11_mux2_0 X eco1_response_data_21
eco_use spare_band_c11_mux2_0 response_data_21
eco_connect {u_sample_registers/response_data\[21\]$_DFFE_PN0P_} D eco1_response_data_21

# ID
# ID bits 1 and 0 swap in a read of address 0 in the slave's READ_LAST state (u_ahb_slave/net898);
# u_ahb_slave/net703 is low for address 0 there.
eco_connect spare_fab_c00_inv_1 A u_ahb_slave/net898
eco_connect spare_fab_c00_inv_1 Y eco1_read_last_low
eco_use spare_fab_c00_inv_1 read_last_low

eco_connect spare_fab_c00_nor2_0 A eco1_read_last_low
eco_connect spare_fab_c00_nor2_0 B u_ahb_slave/net703
eco_connect spare_fab_c00_nor2_0 Y eco1_id_read
eco_use spare_fab_c00_nor2_0 id_read

eco_connect spare_fab_c00_mux2_0 S eco1_id_read
eco_connect spare_fab_c00_mux2_0 A0 u_ahb_slave/_092_
eco_connect spare_fab_c00_mux2_0 X eco1_hrdata_0
eco_use spare_fab_c00_mux2_0 hrdata_0
eco_connect {u_ahb_slave/hrdata\[0\]$_DFFE_PN0P_} D eco1_hrdata_0

eco_connect spare_fab_c01_nor2_0 A u_ahb_slave/_091_
eco_connect spare_fab_c01_nor2_0 B eco1_id_read
eco_connect spare_fab_c01_nor2_0 Y eco1_hrdata_1_low
eco_use spare_fab_c01_nor2_0 hrdata_1_low

eco_connect spare_fab_c01_inv_0 A eco1_hrdata_1_low
eco_connect spare_fab_c01_inv_0 Y eco1_hrdata_1
eco_use spare_fab_c01_inv_0 hrdata_1
eco_connect {u_ahb_slave/hrdata\[1\]$_DFFE_PN0P_} D eco1_hrdata_1

# REGISTER NAMES
# The used flops take the names that synthesis gives the new registers, so that the proofs pair them.
foreach {cluster lane_a lock_a lane_b lock_b reset} $lane_clusters {
  eco_rename ${cluster}_flop_0 "u_sample_registers/lock_history\\\[$lane_a\\\]\$_DFF_PN0_"
  eco_rename ${cluster}_flop_1 "u_sample_registers/lock_history\\\[$lane_b\\\]\$_DFF_PN0_"
}
eco_rename spare_band_c10_flop_0 "u_sample_registers/lock_lost\$_DFFE_PN0P_"
