# instance	pin	net
# CLIP_LOST register, linked into the scan chain ahead of clip_count[10]
spare_i18_flop_0	D	eco_lost_next
spare_i18_flop_0	QN	eco_lost_n
spare_i18_flop_0	SE	net6198
spare_i18_flop_0	SI	_002381_
u_cancel.clip_count\[10\]$_SDFF_PN0_	SI	eco_lost_n
# flag kept unless a clear lands: NOR2(clip_clear, QN)
spare_i18_nor2_0	A	net4485
spare_i18_nor2_0	B	eco_lost_n
spare_i18_nor2_0	Y	eco_lost_keep
# next state: (keep or count overflow) and not in reset
spare_i18_oa21_0	A1	eco_lost_keep
spare_i18_oa21_0	A2	_025232_
spare_i18_oa21_0	B	net4813
spare_i18_oa21_0	Y	eco_lost_next
# readback capture of CLIP_COUNT: NOR of the inverted capture select and QN
spare_i18_aoi22_0	A1	_017192_
spare_i18_aoi22_0	A2	_017192_
spare_i18_aoi22_0	B1	eco_lost_n
spare_i18_aoi22_0	B2	eco_lost_n
spare_i18_aoi22_0	Y	eco_lost_read
# readback word bit 16: the old next state or the flag on a capture
spare_i31_ao21_0	A1	eco_lost_read
spare_i31_ao21_0	A2	eco_lost_read
spare_i31_ao21_0	B	_004603_
spare_i31_ao21_0	Y	eco_lost_word16
u_cfg_cdc.rb_data_hclk\[16\]$_SDFFCE_PP0P_	D	eco_lost_word16
