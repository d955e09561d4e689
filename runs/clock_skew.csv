mode,corner,figure,clock_or_launch,capture,count,min_ps,mean_ps,max_ps,judged_ps,limit_ps,result,where
func,slow,insertion,clk_core,,13541,210.6,234.7,288.1,288.1,350.0,pass,u_ingress.out_q[71]$_DFF_P_/CLK
func,slow,skew,clk_core,,13541,210.6,234.7,288.1,77.5,80.0,pass,u_scheduler.u_pick_tree.group_key_q[102]$_DFF_P_/CLK to u_ingress.out_q[71]$_DFF_P_/CLK
func,slow,insertion,clk_eg,,1624,226.6,238.9,242.7,242.7,420.0,pass,u_egress.rate_q[4][10]$_SDFFE_PP0P_/CLK
func,slow,skew,clk_eg,,1624,226.6,238.9,242.7,16.1,80.0,pass,u_egress.capture_q[77]$_DFFE_PP_/CLK to u_egress.rate_q[4][10]$_SDFFE_PP0P_/CLK
func,slow,insertion,clk_pkt,,2073,225.2,244.9,256.2,256.2,420.0,pass,u_packetizer.u_writer.st_wr_data_q[25]$_DFFE_PP_/CLK
func,slow,skew,clk_pkt,,2073,225.2,244.9,256.2,31.1,80.0,pass,u_pcr.prefix_q[42]$_DFF_P_/CLK to u_packetizer.u_writer.st_wr_data_q[25]$_DFFE_PP_/CLK
func,slow,insertion,clk_stc,,133,249.4,252.2,254.1,254.1,,reported,u_stc.count_q[14]$_DFF_P_/CLK
func,slow,skew,clk_stc,,133,249.4,252.2,254.1,4.7,80.0,pass,u_rst_stc.u_sync.sync_q$_DFF_P_/CLK to u_stc.count_q[14]$_DFF_P_/CLK
func,slow,sram_offset,clk_core,,9,213.0,240.7,256.3,21.7,80.0,pass,u_scheduler.u_context.u_macro/clk
func,slow,sram_offset,clk_pkt,,4,228.0,243.3,249.3,16.9,80.0,pass,u_staging.g_sram[3].u_ram.u_macro/clk
func,slow,crossing_data,clk_core,clk_pkt,1764,-20.4,,37.2,37.2,,reported,u_ring.gen_ram[5].u_ram.u_macro/clk to u_packetizer.capture_q[115]$_DFF_P_/CLK
func,slow,crossing_scan,clk_core,clk_pkt,24,-54.4,,33.6,54.4,,reported,u_ingress.out_q[24]$_DFF_P_/CLK to u_pcr.count_q[39]$_DFF_P_/CLK
func,slow,crossing_registers,clk_core,clk_pkt,1788,-54.4,,37.2,54.4,80.0,pass,u_ingress.out_q[24]$_DFF_P_/CLK to u_pcr.count_q[39]$_DFF_P_/CLK
func,slow,crossing_data,clk_pkt,clk_core,740,-24.7,,19.8,24.7,,reported,u_pcr.pcr_valid_q$_DFF_P_/CLK to u_config.value_q[33]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_pkt,clk_core,20,-34.9,,44.5,44.5,,reported,u_packetizer.u_writer.fifo_q[3][45]$_DFFE_PP_/CLK to u_config.offset_hold_q[12]$_DFFE_PP_/CLK
func,slow,crossing_gate,clk_pkt,clk_core,40,-71.0,,-28.5,71.0,80.0,pass,u_packetizer.ring_rd_valid_q$_DFF_P_/CLK to u_ingress.u_out_gate.u_icg/CLK
func,slow,crossing_registers,clk_pkt,clk_core,760,-34.9,,44.5,44.5,80.0,pass,u_packetizer.u_writer.fifo_q[3][45]$_DFFE_PP_/CLK to u_config.offset_hold_q[12]$_DFFE_PP_/CLK
func,slow,crossing_data,clk_core,clk_eg,3132,-9.1,,23.7,23.7,,reported,u_config.rate_stream_q[0]$_DFFE_PP_/CLK to u_egress.rate_q[5][2]$_SDFFE_PP0P_/CLK
func,slow,crossing_scan,clk_core,clk_eg,6,-11.6,,15.3,15.3,,reported,u_config.reply_data_q[33]$_DFFE_PP_/CLK to u_egress.capture_q[180]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_core,clk_eg,3138,-11.6,,23.7,23.7,80.0,pass,u_config.reply_data_q[13]$_DFFE_PP_/CLK to u_egress.tdata_q[77]$_DFFE_PP_/CLK
func,slow,crossing_data,clk_eg,clk_core,976,-26.3,,5.6,26.3,,reported,u_egress.underruns_q[8]$_SDFFE_PP0P_/CLK to u_config.reply_fifo_q[0][24]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_eg,clk_core,9,-15.5,,15.7,15.7,,reported,u_egress.underruns_q[15]$_SDFFE_PP0P_/CLK to u_config.value_q[12]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_eg,clk_core,985,-26.3,,15.7,26.3,80.0,pass,u_egress.underruns_q[8]$_SDFFE_PP0P_/CLK to u_config.reply_fifo_q[0][24]$_DFFE_PP_/CLK
func,slow,crossing_data,clk_pkt,clk_eg,13956,-24.1,,14.3,24.1,,reported,u_pcr.pcr_base_q[6]$_DFF_P_/CLK to u_egress.capture_q[77]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_pkt,clk_eg,7,-17.3,,13.7,17.3,,reported,u_packetizer.u_writer.st_wr_data_q[79]$_DFFE_PP_/CLK to u_egress.capture_q[46]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_pkt,clk_eg,13963,-24.1,,14.3,24.1,80.0,pass,u_pcr.pcr_base_q[6]$_DFF_P_/CLK to u_egress.capture_q[77]$_DFFE_PP_/CLK
func,slow,crossing_data,clk_eg,clk_pkt,86792,-12.3,,20.8,20.8,,reported,u_egress.owed_q[3][0]$_SDFFE_PP0P_/CLK to u_staging.g_sram[3].u_ram.u_macro/clk
func,slow,crossing_scan,clk_eg,clk_pkt,4,5.7,,16.8,16.8,,reported,u_egress.accumulator_q[5][1]$_SDFFE_PP0P_/CLK to u_staging.port_discontinuity_q$_DFFE_PP_/CLK
func,slow,crossing_gate,clk_eg,clk_pkt,256,-60.1,,-36.1,60.1,80.0,pass,u_egress.owed_q[3][0]$_SDFFE_PP0P_/CLK to u_staging.g_sram[3].u_ram.u_gate.u_icg/CLK
func,slow,crossing_registers,clk_eg,clk_pkt,86796,-12.3,,20.8,20.8,80.0,pass,u_egress.owed_q[3][0]$_SDFFE_PP0P_/CLK to u_staging.g_sram[3].u_ram.u_macro/clk
func,typical,insertion,clk_core,,13541,156.1,177.7,220.4,220.4,350.0,pass,u_ingress.out_q[71]$_DFF_P_/CLK
func,typical,skew,clk_core,,13541,156.1,177.7,220.4,64.3,80.0,pass,u_scheduler.u_pick_tree.group_key_q[102]$_DFF_P_/CLK to u_ingress.out_q[71]$_DFF_P_/CLK
func,typical,insertion,clk_eg,,1624,172.5,183.5,186.8,186.8,420.0,pass,u_egress.capture_q[10]$_DFFE_PP_/CLK
func,typical,skew,clk_eg,,1624,172.5,183.5,186.8,14.3,80.0,pass,u_egress.capture_q[77]$_DFFE_PP_/CLK to u_egress.capture_q[10]$_DFFE_PP_/CLK
func,typical,insertion,clk_pkt,,2073,165.2,184.2,196.1,196.1,420.0,pass,u_packetizer.u_writer.st_wr_data_q[25]$_DFFE_PP_/CLK
func,typical,skew,clk_pkt,,2073,165.2,184.2,196.1,30.9,80.0,pass,u_pcr.prefix_q[42]$_DFF_P_/CLK to u_packetizer.u_writer.st_wr_data_q[25]$_DFFE_PP_/CLK
func,typical,insertion,clk_stc,,133,192.8,194.8,196.6,196.6,,reported,u_stc.count_q[14]$_DFF_P_/CLK
func,typical,skew,clk_stc,,133,192.8,194.8,196.6,3.8,80.0,pass,u_rst_stc.u_sync.sync_q$_DFF_P_/CLK to u_stc.count_q[14]$_DFF_P_/CLK
func,typical,sram_offset,clk_core,,9,158.5,185.7,198.7,21.0,80.0,pass,u_ring.gen_ram[5].u_ram.u_macro/clk
func,typical,sram_offset,clk_pkt,,4,169.6,182.1,187.2,14.6,80.0,pass,u_staging.g_sram[3].u_ram.u_macro/clk
func,typical,crossing_data,clk_core,clk_pkt,1764,-24.0,,28.1,28.1,,reported,u_ring.gen_ram[5].u_ram.u_macro/clk to u_packetizer.capture_q[115]$_DFF_P_/CLK
func,typical,crossing_scan,clk_core,clk_pkt,24,-47.7,,23.8,47.7,,reported,u_ingress.out_q[24]$_DFF_P_/CLK to u_pcr.count_q[39]$_DFF_P_/CLK
func,typical,crossing_registers,clk_core,clk_pkt,1788,-47.7,,28.1,47.7,80.0,pass,u_ingress.out_q[24]$_DFF_P_/CLK to u_pcr.count_q[39]$_DFF_P_/CLK
func,typical,crossing_data,clk_pkt,clk_core,740,-17.2,,23.4,23.4,,reported,u_pcr.pcr_valid_q$_DFF_P_/CLK to u_config.value_q[33]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_pkt,clk_core,20,-25.0,,38.9,38.9,,reported,u_packetizer.u_writer.fifo_q[3][45]$_DFFE_PP_/CLK to u_config.offset_hold_q[12]$_DFFE_PP_/CLK
func,typical,crossing_gate,clk_pkt,clk_core,40,-50.9,,-11.0,50.9,80.0,pass,u_packetizer.ring_rd_valid_q$_DFF_P_/CLK to u_ingress.u_out_gate.u_icg/CLK
func,typical,crossing_registers,clk_pkt,clk_core,760,-25.0,,38.9,38.9,80.0,pass,u_packetizer.u_writer.fifo_q[3][45]$_DFFE_PP_/CLK to u_config.offset_hold_q[12]$_DFFE_PP_/CLK
func,typical,crossing_data,clk_core,clk_eg,3132,-7.8,,22.6,22.6,,reported,u_config.reply_data_q[2]$_DFFE_PP_/CLK to u_egress.tdata_q[66]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_core,clk_eg,6,-9.2,,14.8,14.8,,reported,u_config.reply_data_q[33]$_DFFE_PP_/CLK to u_egress.capture_q[180]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_core,clk_eg,3138,-9.2,,22.6,22.6,80.0,pass,u_rst_core.rst_q[0]$_DFF_P_/CLK to u_egress.due_valid_q$_SDFF_PP0_/CLK
func,typical,crossing_data,clk_eg,clk_core,976,-25.6,,4.8,25.6,,reported,u_egress.underruns_q[8]$_SDFFE_PP0P_/CLK to u_config.reply_fifo_q[0][24]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_eg,clk_core,9,-14.9,,10.1,14.9,,reported,u_egress.underruns_q[15]$_SDFFE_PP0P_/CLK to u_config.value_q[12]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_eg,clk_core,985,-25.6,,10.1,25.6,80.0,pass,u_egress.underruns_q[8]$_SDFFE_PP0P_/CLK to u_config.reply_fifo_q[0][24]$_DFFE_PP_/CLK
func,typical,crossing_data,clk_pkt,clk_eg,13956,-17.3,,16.5,17.3,,reported,u_pcr.pcr_base_q[6]$_DFF_P_/CLK to u_egress.capture_q[77]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_pkt,clk_eg,7,-12.0,,19.8,19.8,,reported,u_packetizer.u_writer.st_wr_data_q[79]$_DFFE_PP_/CLK to u_egress.capture_q[46]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_pkt,clk_eg,13963,-17.3,,19.8,19.8,80.0,pass,u_pcr.count_q[45]$_DFF_P_/CLK to u_egress.underruns_q[7]$_SDFFE_PP0P_/CLK
func,typical,crossing_data,clk_eg,clk_pkt,86792,-15.8,,14.9,15.8,,reported,u_egress.owed_q[3][0]$_SDFFE_PP0P_/CLK to u_staging.g_sram[3].u_ram.u_macro/clk
func,typical,crossing_scan,clk_eg,clk_pkt,4,1.2,,11.5,11.5,,reported,u_egress.accumulator_q[5][1]$_SDFFE_PP0P_/CLK to u_staging.port_discontinuity_q$_DFFE_PP_/CLK
func,typical,crossing_gate,clk_eg,clk_pkt,256,-49.9,,-29.2,49.9,80.0,pass,u_egress.owed_q[3][0]$_SDFFE_PP0P_/CLK to u_staging.g_sram[3].u_ram.u_gate.u_icg/CLK
func,typical,crossing_registers,clk_eg,clk_pkt,86796,-15.8,,14.9,15.8,80.0,pass,u_egress.owed_q[3][0]$_SDFFE_PP0P_/CLK to u_staging.g_sram[3].u_ram.u_macro/clk
func,fast,insertion,clk_core,,13541,127.5,147.6,183.9,183.9,350.0,pass,u_ingress.out_q[71]$_DFF_P_/CLK
func,fast,skew,clk_core,,13541,127.5,147.6,183.9,56.4,80.0,pass,u_scheduler.u_pick_tree.group_key_q[102]$_DFF_P_/CLK to u_ingress.out_q[71]$_DFF_P_/CLK
func,fast,insertion,clk_eg,,1624,143.8,153.9,157.6,157.6,420.0,pass,u_egress.capture_q[10]$_DFFE_PP_/CLK
func,fast,skew,clk_eg,,1624,143.8,153.9,157.6,13.8,80.0,pass,u_egress.capture_q[77]$_DFFE_PP_/CLK to u_egress.capture_q[10]$_DFFE_PP_/CLK
func,fast,insertion,clk_pkt,,2073,134.4,153.0,165.1,165.1,420.0,pass,u_packetizer.u_writer.st_wr_data_q[25]$_DFFE_PP_/CLK
func,fast,skew,clk_pkt,,2073,134.4,153.0,165.1,30.8,80.0,pass,u_pcr.prefix_q[42]$_DFF_P_/CLK to u_packetizer.u_writer.st_wr_data_q[25]$_DFFE_PP_/CLK
func,fast,insertion,clk_stc,,133,161.5,163.1,164.9,164.9,,reported,u_stc.count_q[14]$_DFF_P_/CLK
func,fast,skew,clk_stc,,133,161.5,163.1,164.9,3.4,80.0,pass,u_rst_stc.u_sync.sync_q$_DFF_P_/CLK to u_stc.count_q[14]$_DFF_P_/CLK
func,fast,sram_offset,clk_core,,9,129.5,156.8,168.3,20.7,80.0,pass,u_ring.gen_ram[5].u_ram.u_macro/clk
func,fast,sram_offset,clk_pkt,,4,138.4,150.1,154.9,14.6,80.0,pass,u_staging.g_sram[3].u_ram.u_macro/clk
func,fast,crossing_data,clk_core,clk_pkt,1764,-25.0,,23.8,25.0,,reported,u_ring.gen_ram[5].u_ram.u_macro/clk to u_packetizer.capture_q[115]$_DFF_P_/CLK
func,fast,crossing_scan,clk_core,clk_pkt,24,-42.5,,19.3,42.5,,reported,u_ingress.out_q[24]$_DFF_P_/CLK to u_pcr.count_q[39]$_DFF_P_/CLK
func,fast,crossing_registers,clk_core,clk_pkt,1788,-42.5,,23.8,42.5,80.0,pass,u_ingress.out_q[24]$_DFF_P_/CLK to u_pcr.count_q[39]$_DFF_P_/CLK
func,fast,crossing_data,clk_pkt,clk_core,740,-13.9,,24.3,24.3,,reported,u_pcr.pcr_valid_q$_DFF_P_/CLK to u_config.value_q[33]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_pkt,clk_core,20,-20.0,,34.3,34.3,,reported,u_packetizer.u_writer.fifo_q[3][45]$_DFFE_PP_/CLK to u_config.offset_hold_q[12]$_DFFE_PP_/CLK
func,fast,crossing_gate,clk_pkt,clk_core,40,-41.4,,-2.4,41.4,80.0,pass,u_packetizer.ring_rd_valid_q$_DFF_P_/CLK to u_ingress.u_out_gate.u_icg/CLK
func,fast,crossing_registers,clk_pkt,clk_core,760,-20.0,,34.3,34.3,80.0,pass,u_packetizer.u_writer.fifo_q[3][45]$_DFFE_PP_/CLK to u_config.offset_hold_q[12]$_DFFE_PP_/CLK
func,fast,crossing_data,clk_core,clk_eg,3132,-8.4,,22.0,22.0,,reported,u_config.reply_data_q[2]$_DFFE_PP_/CLK to u_egress.tdata_q[66]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_core,clk_eg,6,-9.3,,14.2,14.2,,reported,u_config.reply_fifo_q[2][2]$_DFFE_PP_/CLK to u_egress.capture_q[43]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_core,clk_eg,3138,-9.3,,22.0,22.0,80.0,pass,u_rst_core.rst_q[0]$_DFF_P_/CLK to u_egress.due_valid_q$_SDFF_PP0_/CLK
func,fast,crossing_data,clk_eg,clk_core,976,-24.4,,5.3,24.4,,reported,u_egress.underruns_q[8]$_SDFFE_PP0P_/CLK to u_config.reply_fifo_q[0][24]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_eg,clk_core,9,-14.2,,8.4,14.2,,reported,u_egress.underruns_q[15]$_SDFFE_PP0P_/CLK to u_config.value_q[12]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_eg,clk_core,985,-24.4,,8.4,24.4,80.0,pass,u_egress.underruns_q[8]$_SDFFE_PP0P_/CLK to u_config.reply_fifo_q[0][24]$_DFFE_PP_/CLK
func,fast,crossing_data,clk_pkt,clk_eg,13956,-14.5,,17.9,17.9,,reported,u_pcr.pcr_base_q[6]$_DFF_P_/CLK to u_egress.capture_q[77]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_pkt,clk_eg,7,-10.0,,21.7,21.7,,reported,u_packetizer.u_writer.st_wr_data_q[79]$_DFFE_PP_/CLK to u_egress.capture_q[46]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_pkt,clk_eg,13963,-14.5,,21.7,21.7,80.0,pass,u_pcr.count_q[45]$_DFF_P_/CLK to u_egress.underruns_q[7]$_SDFFE_PP0P_/CLK
func,fast,crossing_data,clk_eg,clk_pkt,86792,-17.8,,12.9,17.8,,reported,u_egress.owed_q[3][0]$_SDFFE_PP0P_/CLK to u_staging.g_sram[3].u_ram.u_macro/clk
func,fast,crossing_scan,clk_eg,clk_pkt,4,-0.0,,9.6,9.6,,reported,u_egress.accumulator_q[5][1]$_SDFFE_PP0P_/CLK to u_staging.port_discontinuity_q$_DFFE_PP_/CLK
func,fast,crossing_gate,clk_eg,clk_pkt,256,-44.2,,-24.3,44.2,80.0,pass,u_egress.owed_q[3][0]$_SDFFE_PP0P_/CLK to u_staging.g_sram[3].u_ram.u_gate.u_icg/CLK
func,fast,crossing_registers,clk_eg,clk_pkt,86796,-17.8,,12.9,17.8,80.0,pass,u_egress.owed_q[3][0]$_SDFFE_PP0P_/CLK to u_staging.g_sram[3].u_ram.u_macro/clk
shift,slow,insertion,clk_core,,17371,210.6,236.3,288.1,288.1,350.0,pass,u_ingress.out_q[71]$_DFF_P_/CLK
shift,slow,skew,clk_core,,17371,210.6,236.3,288.1,77.5,80.0,pass,u_scheduler.u_pick_tree.group_key_q[102]$_DFF_P_/CLK to u_ingress.out_q[71]$_DFF_P_/CLK
shift,slow,sram_offset,clk_core,,13,213.0,241.5,256.3,23.3,80.0,pass,u_scheduler.u_context.u_macro/clk
shift,typical,insertion,clk_core,,17371,156.1,179.0,220.4,220.4,350.0,pass,u_ingress.out_q[71]$_DFF_P_/CLK
shift,typical,skew,clk_core,,17371,156.1,179.0,220.4,64.3,80.0,pass,u_scheduler.u_pick_tree.group_key_q[102]$_DFF_P_/CLK to u_ingress.out_q[71]$_DFF_P_/CLK
shift,typical,sram_offset,clk_core,,13,158.5,184.6,198.7,20.5,80.0,pass,u_scheduler.u_context.u_macro/clk
shift,fast,insertion,clk_core,,17371,127.5,148.9,183.9,183.9,350.0,pass,u_ingress.out_q[71]$_DFF_P_/CLK
shift,fast,skew,clk_core,,17371,127.5,148.9,183.9,56.4,80.0,pass,u_scheduler.u_pick_tree.group_key_q[102]$_DFF_P_/CLK to u_ingress.out_q[71]$_DFF_P_/CLK
shift,fast,sram_offset,clk_core,,13,129.5,154.7,168.3,19.5,80.0,pass,u_ring.gen_ram[5].u_ram.u_macro/clk
