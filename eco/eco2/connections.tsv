# instance	pin	net	driver (instance/pin of a new net, or - for a net of release 1.3)
spare_41_buf	A	_22841_	-
spare_12_ao22	A1	net1294	-
spare_12_ao22	A2	eco2_in_frame	spare_41_buf/Y
spare_12_ao22	B1	eco2_late_sync	spare_12_inv0/Y
spare_12_ao22	B2	_44452_	-
spare_12_inv1	A	eco2_late_sync_set_hold	spare_12_ao22/Y
spare_12_nor0	A	eco2_late_sync_set_hold_n	spare_12_inv1/Y
spare_12_nor0	B	net2696	-
spare_12_flop0	D	eco2_late_sync_next	spare_12_nor0/Y
spare_12_inv0	A	spare_12_flop0_qn	-
spare_13_flop0	D	eco2_late_sync	spare_12_inv0/Y
spare_13_inv0	A	spare_13_flop0_qn	-
spare_13_flop1	D	eco2_late_sync_first	spare_13_inv0/Y
spare_13_inv1	A	spare_13_flop1_qn	-
spare_13_ao21	A1	eco2_late_sync_status	spare_13_inv1/Y
spare_13_ao21	A2	_24188_	-
spare_13_ao21	B	_24774_	-
_62531_	A1	eco2_read_status_6	spare_13_ao21/Y
spare_13_ao22	A1	_24185_	-
spare_13_ao22	A2	_24185_	-
spare_13_ao22	B1	_24885_	-
spare_13_ao22	B2	_24885_	-
_62650_	A1	eco2_read_id_0	spare_13_ao22/Y
