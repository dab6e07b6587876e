# ECO 3 change list, written by hand from the register and cone comparison of the patched RTL's netlist
# with release 2.1's. One row per pin: the instance keeps its place and master, and the pin leaves one net
# and joins another. An empty leaves field is an open pin; a net that does not exist yet is new.
island,instance,cell,pin,leaves,joins,function
38,spare_38_oai22_1,OAI22x1_ASAP7_75t_R,A1,spare_38_low,_012971_,job_busy inverted
38,spare_38_oai22_1,OAI22x1_ASAP7_75t_R,A2,spare_38_low,_000570_,step_select[1] inverted
38,spare_38_oai22_1,OAI22x1_ASAP7_75t_R,B1,spare_38_low,_012949_,pass_expected inverted
38,spare_38_oai22_1,OAI22x1_ASAP7_75t_R,B2,spare_38_low,_000665_,steps_left[1] inverted
38,spare_38_oai22_1,OAI22x1_ASAP7_75t_R,Y,,eco3_window,table window
38,spare_38_xor2_1,XOR2x1_ASAP7_75t_R,A,spare_38_high,_002014_,table_address[6] inverted
38,spare_38_xor2_1,XOR2x1_ASAP7_75t_R,B,spare_38_high,_013093_,job_bank inverted
38,spare_38_xor2_1,XOR2x1_ASAP7_75t_R,Y,,eco3_bank_differs,write bank differs from job bank
38,spare_38_nor2_1,NOR2x1_ASAP7_75t_R,A,spare_38_low,_012969_,table_write inverted
38,spare_38_nor2_1,NOR2x1_ASAP7_75t_R,B,spare_38_low,eco3_bank_differs,
38,spare_38_nor2_1,NOR2x1_ASAP7_75t_R,Y,,eco3_same_bank_write,write held to the job's bank
38,spare_38_nand2_1,NAND2x1_ASAP7_75t_R,A,spare_38_high,eco3_window,
38,spare_38_nand2_1,NAND2x1_ASAP7_75t_R,B,spare_38_high,eco3_same_bank_write,
38,spare_38_nand2_1,NAND2x1_ASAP7_75t_R,Y,,eco3_window_write_n,same-bank write in the window inverted
38,spare_38_inv_1,INVx1_ASAP7_75t_R,A,spare_38_low,net4860,table_read inverted after a hold buffer
38,spare_38_inv_1,INVx1_ASAP7_75t_R,Y,,eco3_table_read,table_read
38,spare_38_nor2_2,NOR2x1_ASAP7_75t_R,A,spare_38_low,eco3_window_write_n,
38,spare_38_nor2_2,NOR2x1_ASAP7_75t_R,B,spare_38_low,eco3_table_read,
38,spare_38_nor2_2,NOR2x1_ASAP7_75t_R,Y,,eco3_hold,write held in a cycle without a decoder read
-,_053426_,OR2x2_ASAP7_75t_R,Y,_014360_,eco3_enable_base,start cell: group table enable of release 2.1
38,spare_38_inv_2,INVx1_ASAP7_75t_R,A,spare_38_low,eco3_enable_base,
38,spare_38_inv_2,INVx1_ASAP7_75t_R,Y,,eco3_enable_base_n,
38,spare_38_nor2_3,NOR2x1_ASAP7_75t_R,A,spare_38_low,eco3_enable_base_n,
38,spare_38_nor2_3,NOR2x1_ASAP7_75t_R,B,spare_38_low,eco3_hold,
38,spare_38_nor2_3,NOR2x1_ASAP7_75t_R,Y,,_014360_,group table enable: clock gate and macro
-,_053693_,OA21x2_ASAP7_75t_L,Y,_014627_,eco3_take_base,start cell: parser's table-ready term of release 2.1
38,spare_38_inv_3,INVx1_ASAP7_75t_R,A,spare_38_low,eco3_take_base,
38,spare_38_inv_3,INVx1_ASAP7_75t_R,Y,,eco3_take_base_n,
38,spare_38_nor2_4,NOR2x1_ASAP7_75t_R,A,spare_38_low,eco3_take_base_n,
38,spare_38_nor2_4,NOR2x1_ASAP7_75t_R,B,spare_38_low,eco3_hold,
38,spare_38_nor2_4,NOR2x1_ASAP7_75t_R,Y,,_014627_,parser's table-ready term
-,_089085_,AO21x1_ASAP7_75t_R,Y,_052568_,eco3_write_next_base,start cell: table_write next state of release 2.1
38,spare_38_aoi22_1,AOI22x1_ASAP7_75t_R,A1,spare_38_high,eco3_write_next_base,
38,spare_38_aoi22_1,AOI22x1_ASAP7_75t_R,B1,spare_38_high,net1658,synchronized clk_srch reset inverted
38,spare_38_aoi22_1,AOI22x1_ASAP7_75t_R,B2,spare_38_high,eco3_hold,
38,spare_38_aoi22_1,AOI22x1_ASAP7_75t_R,Y,,eco3_write_next_n,
38,spare_38_inv_4,INVx1_ASAP7_75t_R,A,spare_38_low,eco3_write_next_n,
38,spare_38_inv_4,INVx1_ASAP7_75t_R,Y,,_052568_,table_write next state
