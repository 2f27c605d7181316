# instance	pin	net	driver (instance/pin of a new net, or - for a net of release 1.4, a spare module's tie net among them)
spare_20_nor0	A	_00478_	-
spare_20_nor0	B	_18565_	-
_79205_	B2	eco3_slot_active_0	spare_20_nor0/Y
_79216_	B2	eco3_slot_active_0	spare_20_nor0/Y
_79226_	B2	eco3_slot_active_0	spare_20_nor0/Y
spare_41_nor0	A	_00475_	-
spare_41_nor0	B	_18559_	-
_79206_	B1	eco3_slot_active_1	spare_41_nor0/Y
_79214_	B2	eco3_slot_active_1	spare_41_nor0/Y
_79227_	B1	eco3_slot_active_1	spare_41_nor0/Y
spare_20_nor1	A	_00472_	-
spare_20_nor1	B	_18553_	-
_79207_	A1	eco3_slot_active_2	spare_20_nor1/Y
_79217_	A1	eco3_slot_active_2	spare_20_nor1/Y
_79228_	A1	eco3_slot_active_2	spare_20_nor1/Y
spare_41_nor1	A	_00469_	-
spare_41_nor1	B	_38356_	-
_79206_	A1	eco3_slot_active_3	spare_41_nor1/Y
_79214_	A2	eco3_slot_active_3	spare_41_nor1/Y
_79227_	A1	eco3_slot_active_3	spare_41_nor1/Y
_85360_	A	spare_13_tie	-
