# Spares that the metal-only change uses. Written by eco/patch.py from the patch
# logic and the routed layout; run make refused-patch after either changes.
instance,island,kind,index,cell,function,connections
spare_r00c05_nor_1,r00c05,nor,1,NOR2x1_ASAP7_75t_R,nor gate driving eco_refused_status_read_set for u_ring.ring_out_data[4]$_DFF_P_/D,A=eco_refused_status_read_n B=eco_refused_write_refused_n Y=eco_refused_status_read_set
spare_r00c06_and_0,r00c06,and,0,AND2x2_ASAP7_75t_R,and gate driving eco_refused_refused for u_ring.write_refused$_SDFFE_PP0P_/D,A=u_ring._1436_ B=eco_refused_status_3 Y=eco_refused_refused
spare_r00c06_ao_0,r00c06,ao,0,AO22x1_ASAP7_75t_R,ao gate driving eco_refused_data_4_next for u_ring.ring_out_data[4]$_DFF_P_/D,A1=u_ring._1678_ A2=u_ring._1678_ B1=eco_refused_status_read_set B2=eco_refused_status_read_set Y=eco_refused_data_4_next
spare_r00c06_flop_0,r00c06,flop,0,SDFHx1_ASAP7_75t_R,"register u_ring.write_refused$_SDFFE_PP0P_, ahead of u_ring.queue_field[0][4]$_DFFE_PP_ in its chain for u_ring.ring_out_data[4]$_DFF_P_/D u_ring.write_refused$_SDFFE_PP0P_/D",CLK=clknet_leaf_9_ring_clk D=eco_refused_write_refused_next QN=eco_refused_write_refused_n SE=scan_en_l0_7_net SI=u_ring._0247_
spare_r00c06_inv_0,r00c06,inv,0,INVx1_ASAP7_75t_R,inv gate driving eco_refused_data_4_n for u_ring.write_refused$_SDFFE_PP0P_/D,A=net1694 Y=eco_refused_data_4_n
spare_r00c06_inv_1,r00c06,inv,1,INVx1_ASAP7_75t_R,inv gate driving eco_refused_data_0_n for u_ring.ring_out_data[0]$_DFF_P_/D,A=eco_tee_net_317 Y=eco_refused_data_0_n
spare_r00c06_nand_0,r00c06,nand,0,NAND2x1_ASAP7_75t_R,nand gate driving eco_refused_status_write_n for u_ring.write_refused$_SDFFE_PP0P_/D,A=u_ring._1436_ B=u_ring._1361_ Y=eco_refused_status_write_n
spare_r00c06_nand_1,r00c06,nand,1,NAND2x1_ASAP7_75t_R,nand gate driving eco_refused_status_read_n for u_ring.ring_out_data[4]$_DFF_P_/D,A=u_ring._1611_ B=u_ring._1361_ Y=eco_refused_status_read_n
spare_r00c06_nor_0,r00c06,nor,0,NOR2x1_ASAP7_75t_R,nor gate driving eco_refused_clear for u_ring.write_refused$_SDFFE_PP0P_/D,A=eco_refused_status_write_n B=eco_refused_data_4_n Y=eco_refused_clear
spare_r00c06_nor_1,r00c06,nor,1,NOR2x1_ASAP7_75t_R,nor gate driving eco_refused_hold for u_ring.write_refused$_SDFFE_PP0P_/D,A=eco_refused_write_refused_n B=eco_refused_clear Y=eco_refused_hold
spare_r00c07_and_0,r00c07,and,0,AND2x2_ASAP7_75t_R,and gate driving eco_refused_status_3 for u_ring.write_refused$_SDFFE_PP0P_/D,A=u_ring._1684_ B=u_ring._1683_ Y=eco_refused_status_3
spare_r00c07_nand_0,r00c07,nand,0,NAND2x1_ASAP7_75t_R,nand gate driving eco_refused_data_0_next for u_ring.ring_out_data[0]$_DFF_P_/D,A=eco_refused_data_0_n B=u_ring._2035_ Y=eco_refused_data_0_next
spare_r00c07_nor_0,r00c07,nor,0,NOR2x1_ASAP7_75t_R,nor gate driving eco_refused_write_refused_next for u_ring.write_refused$_SDFFE_PP0P_/D,A=_2482_ B=eco_refused_next_n Y=eco_refused_write_refused_next
spare_r00c07_nor_1,r00c07,nor,1,NOR2x1_ASAP7_75t_R,nor gate driving eco_refused_next_n for u_ring.write_refused$_SDFFE_PP0P_/D,A=eco_refused_refused B=eco_refused_hold Y=eco_refused_next_n
