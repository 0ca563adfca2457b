# Release 1.4's coincidence register on release 1.3's spare cells. Written by
# hand from the patched netlist's changed cone; the metal fix stage connects
# each row as listed and the floorplan check compares the layout with it.
# A spare row names the spare cell, its master, the reference register for a
# flop, its function and its pins; a load row moves an existing pin off the
# net named in its fourth column.
# kind	instance	cell	register or old net	function	pins
spare	spare_c1r3_nor2_0	sg13g2_nor2_1	-	value bits 9 to 14 clear	A=_003220_ B=_027973_ Y=coincidence_clear_high
spare	spare_c1r3_nor2_1	sg13g2_nor2_1	-	value bits 0, 3 to 8 and 15 clear	A=_043246_ B=u_control.write_value_q[0] Y=coincidence_clear_middle
spare	spare_c1r3_nor2_2	sg13g2_nor2_1	-	value bits 1 and 2 clear	A=u_control.write_value_q[1] B=u_control.write_value_q[2] Y=coincidence_clear_low
spare	spare_c1r3_nand2_0	sg13g2_nand2_1	-	value bits 0 and 3 to 15 not all clear	A=coincidence_clear_high B=coincidence_clear_middle Y=coincidence_set_upper
spare	spare_c1r3_inv_0	sg13g2_inv_2	-	value bits 0 and 3 to 15 clear	A=coincidence_set_upper Y=coincidence_clear_upper
spare	spare_c1r3_nand2_1	sg13g2_nand2_1	-	clamped value, any bit set	A=coincidence_clear_upper B=coincidence_clear_low Y=coincidence_value
spare	spare_c1r3_nand2_2	sg13g2_nand2_1	-	no write to 0x08 (write strobe and address 0x?8, address bits 7 to 4 clear)	A=_039153_ B=_038415_ Y=coincidence_not_written
spare	spare_cfg0_mux2_0	sg13g2_mux2_1	-	shadow load	A0=coincidence_value A1=spare_cfg0_dff_1_scan_Q S=coincidence_not_written X=coincidence_shadow_next
spare	spare_cfg0_dff_1	sg13g2_sdfrbp_1	u_control.shadow_coincidence$_DFFE_PP0P_	shadow COINCIDENCE	D=coincidence_shadow_next RESET_B=net20515
spare	spare_cfg0_mux2_1	sg13g2_mux2_1	-	copy at a frame's first beat	A0=spare_cfg0_dff_0_scan_Q A1=spare_cfg0_dff_1_scan_Q S=net12303 X=coincidence_active_next
spare	spare_cfg0_dff_0	sg13g2_sdfrbp_1	u_control.coincidence$_DFFE_PP0P_	active COINCIDENCE	D=coincidence_active_next RESET_B=net12608
spare	spare_cfg0_buf_0	sg13g2_buf_4	-	active COINCIDENCE to the record builder	A=spare_cfg0_dff_0_scan_Q X=coincidence_active
spare	spare_c3r4_nor2_0	sg13g2_nor2_1	-	bands 4 and 1 clear	A=u_records.band_mask[4] B=u_records.band_mask[1] Y=coincidence_none_41
spare	spare_c3r4_nand2_0	sg13g2_nand2_1	-	bands 4 and 1 not both set	A=u_records.band_mask[4] B=u_records.band_mask[1] Y=coincidence_not_both_41
spare	spare_c3r4_inv_0	sg13g2_inv_2	-	band 3 clear	A=u_records.band_mask[3] Y=coincidence_band_3_clear
spare	spare_c3r4_o21ai_0	sg13g2_o21ai_1	-	two of bands 4, 1 and 3	A1=coincidence_none_41 A2=coincidence_band_3_clear B1=coincidence_not_both_41 Y=coincidence_two_413
spare	spare_c3r4_nand2_1	sg13g2_nand2_1	-	any of bands 4, 1 and 3	A=coincidence_none_41 B=coincidence_band_3_clear Y=coincidence_any_413
spare	spare_c3r4_a21oi_0	sg13g2_a21oi_1	-	fewer than two of bands 4, 1, 3 and 0	A1=u_records.band_mask[0] A2=coincidence_any_413 B1=coincidence_two_413 Y=coincidence_below_two_4130
spare	spare_c3r4_nor2_1	sg13g2_nor2_1	-	bands 4, 1, 3 and 0 clear	A=coincidence_any_413 B=u_records.band_mask[0] Y=coincidence_none_4130
spare	spare_c3r4_inv_1	sg13g2_inv_2	-	band 2 clear	A=u_records.band_mask[2] Y=coincidence_band_2_clear
spare	spare_c3r4_o21ai_1	sg13g2_o21ai_1	-	at least two bands	A1=coincidence_none_4130 A2=coincidence_band_2_clear B1=coincidence_below_two_4130 Y=coincidence_two_bands
spare	spare_c3r4_nor2_2	sg13g2_nor2_1	-	a band raised and COINCIDENCE clear	A=_019302_ B=coincidence_active Y=coincidence_any_kept
spare	spare_c3r4_nor2_3	sg13g2_nor2_1	-	no record due	A=coincidence_two_bands B=coincidence_any_kept Y=coincidence_no_record
load	_110339_	sg13g2_a21oi_1	_019302_	write decision, no record due	B1=coincidence_no_record
load	_111193_	sg13g2_nand2b_1	_019302_	write decision, no record due	A_N=coincidence_no_record
