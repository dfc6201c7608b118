# spare cells of the release 1.2 patch, written by flow/scripts/counter_patch.py --table (make check-eco-patch); distances in um from each cell to the centre of its counter's 33 registers and to the farthest of them
counter,event,group,cell,kind,centre_um,farthest_um
0,event_halfwave,34,spare_g34_inv2_0,INV,41.9,47.0
0,event_halfwave,34,spare_g34_nor2_0,NOR2,39.8,44.8
0,event_halfwave,34,spare_g34_nor2_1,NOR2,39.8,44.8
0,event_halfwave,34,spare_g34_and2_0,AND2,39.7,44.7
0,event_halfwave,34,spare_g34_sdf_0,SDFH,40.9,46.0
0,event_halfwave,34,spare_g34_inv2_1,INV,41.3,46.4
0,event_halfwave,34,spare_g34_nand2_0,NAND2,40.3,45.4
1,event_partition,23,spare_g23_inv2_0,INV,32.9,44.9
1,event_partition,23,spare_g23_nor2_0,NOR2,31.4,43.4
1,event_partition,23,spare_g23_nor2_1,NOR2,30.8,42.8
1,event_partition,23,spare_g23_and2_0,AND2,30.5,42.5
1,event_partition,23,spare_g23_sdf_0,SDFH,31.7,43.7
1,event_partition,23,spare_g23_inv2_1,INV,32.7,44.8
1,event_partition,23,spare_g23_nand2_0,NAND2,32.0,44.0
2,event_record,25,spare_g25_inv2_0,INV,20.7,33.0
2,event_record,25,spare_g25_nor2_0,NOR2,22.8,35.2
2,event_record,25,spare_g25_nor2_1,NOR2,23.5,35.8
2,event_record,25,spare_g25_and2_0,AND2,22.8,35.2
2,event_record,25,spare_g25_sdf_0,SDFH,22.1,34.4
2,event_record,25,spare_g25_inv2_1,INV,20.8,33.1
2,event_record,25,spare_g25_nand2_0,NAND2,20.8,33.1
3,u_miss_arbiter.event_resource_miss,24,spare_g24_inv2_0,INV,12.6,18.8
3,u_miss_arbiter.event_resource_miss,24,spare_g24_nor2_0,NOR2,11.5,17.3
3,u_miss_arbiter.event_resource_miss,24,spare_g24_nor2_1,NOR2,11.6,17.3
3,u_miss_arbiter.event_resource_miss,24,spare_g24_and2_0,AND2,11.6,17.7
3,u_miss_arbiter.event_resource_miss,24,spare_g24_sdf_0,SDFH,12.3,17.9
3,u_miss_arbiter.event_resource_miss,24,spare_g24_inv2_1,INV,12.4,18.6
3,u_miss_arbiter.event_resource_miss,24,spare_g24_nand2_0,NAND2,12.5,18.3
4,u_miss_arbiter.event_sampler_miss,36,spare_g36_inv2_0,INV,32.5,38.5
4,u_miss_arbiter.event_sampler_miss,36,spare_g36_nor2_0,NOR2,33.9,40.1
4,u_miss_arbiter.event_sampler_miss,36,spare_g36_nor2_1,NOR2,33.4,39.5
4,u_miss_arbiter.event_sampler_miss,36,spare_g36_and2_0,AND2,34.1,40.3
4,u_miss_arbiter.event_sampler_miss,36,spare_g36_sdf_0,SDFH,33.1,39.2
4,u_miss_arbiter.event_sampler_miss,36,spare_g36_inv2_1,INV,32.3,38.1
4,u_miss_arbiter.event_sampler_miss,36,spare_g36_nand2_0,NAND2,32.5,38.5
5,u_fill_path.returned,35,spare_g35_inv2_0,INV,16.4,20.2
5,u_fill_path.returned,35,spare_g35_nor2_0,NOR2,15.9,19.9
5,u_fill_path.returned,35,spare_g35_nor2_1,NOR2,15.9,20.0
5,u_fill_path.returned,35,spare_g35_and2_0,AND2,16.7,20.8
5,u_fill_path.returned,35,spare_g35_sdf_0,SDFH,16.1,19.9
5,u_fill_path.returned,35,spare_g35_inv2_1,INV,15.8,19.4
5,u_fill_path.returned,35,spare_g35_nand2_0,NAND2,15.8,19.5
5,u_fill_path.returned,35,spare_g35_inv4_0,INV,16.1,19.6
6,event_fill_drop,17,spare_g17_inv2_0,INV,41.2,49.0
6,event_fill_drop,17,spare_g17_nor2_0,NOR2,42.7,50.7
6,event_fill_drop,17,spare_g17_nor2_1,NOR2,42.9,51.0
6,event_fill_drop,17,spare_g17_and2_0,AND2,43.1,51.2
6,event_fill_drop,17,spare_g17_sdf_0,SDFH,42.5,50.5
6,event_fill_drop,17,spare_g17_inv2_1,INV,41.4,49.3
6,event_fill_drop,17,spare_g17_nand2_0,NAND2,41.6,49.6
7,event_stall,16,spare_g16_inv2_0,INV,58.2,64.8
7,event_stall,16,spare_g16_nor2_0,NOR2,56.7,63.2
7,event_stall,16,spare_g16_nor2_1,NOR2,56.4,62.9
7,event_stall,16,spare_g16_and2_0,AND2,56.9,63.5
7,event_stall,16,spare_g16_sdf_0,SDFH,57.7,64.3
7,event_stall,16,spare_g16_inv2_1,INV,58.9,65.5
7,event_stall,16,spare_g16_nand2_0,NAND2,57.5,64.1
