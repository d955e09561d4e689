mode,corner,figure,clock_or_launch,capture,count,min_ps,mean_ps,max_ps,judged_ps,limit_ps,result,where
func,slow,insertion,clk_core,,13531,189.9,229.2,267.2,267.2,350.0,pass,u_ingress.spill_q[132]$_DFF_P_/CLK
func,slow,skew,clk_core,,13531,189.9,229.2,267.2,77.3,80.0,pass,u_scheduler.u_context.u_macro/clk to u_ingress.spill_q[132]$_DFF_P_/CLK
func,slow,insertion,clk_eg,,1424,231.6,235.0,240.1,240.1,420.0,pass,u_rst_eg.u_sync.sync_q$_DFF_P_/CLK
func,slow,skew,clk_eg,,1424,231.6,235.0,240.1,8.6,80.0,pass,u_egress.accumulator_q[13][11]$_SDFFE_PP0P_/CLK to u_rst_eg.u_sync.sync_q$_DFF_P_/CLK
func,slow,insertion,clk_pkt,,2067,213.5,220.7,228.6,228.6,420.0,pass,u_pcr.u_sync.sync_q[45]$_DFF_P_/CLK
func,slow,skew,clk_pkt,,2067,213.5,220.7,228.6,15.1,80.0,pass,u_packetizer.rel_q[15]$_DFFE_PP_/CLK to u_pcr.u_sync.sync_q[45]$_DFF_P_/CLK
func,slow,insertion,clk_stc,,133,235.9,238.2,245.2,245.2,,reported,u_rst_stc.u_sync.meta_q$_DFF_P_/CLK
func,slow,skew,clk_stc,,133,235.9,238.2,245.2,9.3,80.0,pass,u_stc.gray_q[12]$_DFF_P_/CLK to u_rst_stc.u_sync.meta_q$_DFF_P_/CLK
func,slow,sram_offset,clk_core,,9,189.9,233.6,257.7,39.3,80.0,pass,u_scheduler.u_context.u_macro/clk
func,slow,sram_offset,clk_pkt,,4,223.4,224.7,226.5,5.8,80.0,pass,u_staging.g_sram[1].u_ram.u_macro/clk
func,slow,crossing_data,clk_core,clk_pkt,1764,-42.6,,13.6,42.6,,reported,u_ring.gen_ram[0].u_ram.u_macro/clk to u_packetizer.capture_q[4]$_DFF_P_/CLK
func,slow,crossing_scan,clk_core,clk_pkt,9,-33.3,,13.4,33.3,,reported,u_scheduler.pick_stream_q[2]$_SDFFE_PP0P_/CLK to u_packetizer.u_writer.fifo_q[0][47]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_core,clk_pkt,1773,-42.6,,13.6,42.6,80.0,pass,u_ring.gen_ram[0].u_ram.u_macro/clk to u_packetizer.capture_q[4]$_DFF_P_/CLK
func,slow,crossing_data,clk_pkt,clk_core,731,-16.5,,42.6,42.6,,reported,u_pcr.pcr_valid_q$_DFF_P_/CLK to u_config.value_q[33]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_pkt,clk_core,12,-11.1,,38.2,38.2,,reported,u_staging.second_half_q$_DFF_P_/CLK to u_config.offset_value_q[39]$_DFFE_PP_/CLK
func,slow,crossing_gate,clk_pkt,clk_core,40,-62.4,,-12.0,62.4,80.0,pass,u_packetizer.ring_rd_valid_q$_DFF_P_/CLK to u_ingress.u_out_gate.u_icg/CLK
func,slow,crossing_registers,clk_pkt,clk_core,743,-16.5,,42.6,42.6,80.0,pass,u_pcr.pcr_valid_q$_DFF_P_/CLK to u_config.value_q[33]$_DFFE_PP_/CLK
func,slow,crossing_data,clk_core,clk_eg,1837,-17.0,,29.5,29.5,,reported,u_config.rate_value_q[7]$_DFFE_PP_/CLK to u_egress.rate_q[9][7]$_SDFFE_PP0P_/CLK
func,slow,crossing_scan,clk_core,clk_eg,10,-14.9,,29.3,29.3,,reported,u_config.rate_dirty_q[12]$_SDFF_PP0_/CLK to u_egress.accumulator_q[9][13]$_SDFFE_PP0P_/CLK
func,slow,crossing_registers,clk_core,clk_eg,1847,-17.0,,29.5,29.5,80.0,pass,u_config.rate_value_q[7]$_DFFE_PP_/CLK to u_egress.rate_q[9][7]$_SDFFE_PP0P_/CLK
func,slow,crossing_data,clk_eg,clk_core,1010,-33.2,,15.3,33.2,,reported,u_egress.underruns_q[14]$_SDFFE_PP0P_/CLK to u_config.reply_fifo_q[2][30]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_eg,clk_core,6,-25.9,,12.3,25.9,,reported,u_egress.capture_q[25]$_DFFE_PP_/CLK to u_scheduler.remainder_ring_q[45][11]$_DFF_P_/CLK
func,slow,crossing_registers,clk_eg,clk_core,1016,-33.2,,15.3,33.2,80.0,pass,u_egress.underruns_q[14]$_SDFFE_PP0P_/CLK to u_config.reply_fifo_q[2][30]$_DFFE_PP_/CLK
func,slow,crossing_data,clk_pkt,clk_eg,6154,8.5,,25.1,25.1,,reported,u_pcr.pcr_valid_q$_DFF_P_/CLK to u_egress.capture_q[50]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_pkt,clk_eg,1,11.8,,11.8,11.8,,reported,u_staging.port_discontinuity_q$_DFFE_PP_/CLK to u_egress.queue_q[15][14]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_pkt,clk_eg,6155,8.5,,25.1,25.1,80.0,pass,u_pcr.pcr_valid_q$_DFF_P_/CLK to u_egress.capture_q[50]$_DFFE_PP_/CLK
func,slow,crossing_data,clk_eg,clk_pkt,7203,-21.2,,-5.5,21.2,,reported,u_egress.due_open_q[11]$_SDFF_PP1_/CLK to u_packetizer.u_writer.stream_q[3]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_eg,clk_pkt,4,-22.8,,-10.8,22.8,,reported,u_egress.capture_q[0]$_DFFE_PP_/CLK to u_pcr.u_sync.sync_q[55]$_DFF_P_/CLK
func,slow,crossing_registers,clk_eg,clk_pkt,7207,-22.8,,-5.5,22.8,80.0,pass,u_egress.capture_q[0]$_DFFE_PP_/CLK to u_pcr.u_sync.sync_q[55]$_DFF_P_/CLK
func,typical,insertion,clk_core,,13531,142.2,174.4,206.6,206.6,350.0,pass,u_ingress.spill_q[132]$_DFF_P_/CLK
func,typical,skew,clk_core,,13531,142.2,174.4,206.6,64.4,80.0,pass,u_scheduler.u_context.u_macro/clk to u_ingress.spill_q[132]$_DFF_P_/CLK
func,typical,insertion,clk_eg,,1424,178.6,181.9,187.6,187.6,420.0,pass,u_rst_eg.u_sync.sync_q$_DFF_P_/CLK
func,typical,skew,clk_eg,,1424,178.6,181.9,187.6,8.9,80.0,pass,u_egress.accumulator_q[13][11]$_SDFFE_PP0P_/CLK to u_rst_eg.u_sync.sync_q$_DFF_P_/CLK
func,typical,insertion,clk_pkt,,2067,160.3,166.8,173.6,173.6,420.0,pass,u_pcr.u_sync.sync_q[45]$_DFF_P_/CLK
func,typical,skew,clk_pkt,,2067,160.3,166.8,173.6,13.3,80.0,pass,u_packetizer.rel_q[15]$_DFFE_PP_/CLK to u_pcr.u_sync.sync_q[45]$_DFF_P_/CLK
func,typical,insertion,clk_stc,,133,182.6,185.2,192.9,192.9,,reported,u_rst_stc.u_sync.meta_q$_DFF_P_/CLK
func,typical,skew,clk_stc,,133,182.6,185.2,192.9,10.3,80.0,pass,u_stc.gray_q[9]$_DFF_P_/CLK to u_rst_stc.u_sync.meta_q$_DFF_P_/CLK
func,typical,sram_offset,clk_core,,9,142.2,180.4,199.1,32.2,80.0,pass,u_scheduler.u_context.u_macro/clk
func,typical,sram_offset,clk_pkt,,4,167.3,168.5,170.2,3.4,80.0,pass,u_staging.g_sram[1].u_ram.u_macro/clk
func,typical,crossing_data,clk_core,clk_pkt,1764,-37.6,,11.3,37.6,,reported,u_ring.gen_ram[0].u_ram.u_macro/clk to u_packetizer.capture_q[4]$_DFF_P_/CLK
func,typical,crossing_scan,clk_core,clk_pkt,9,-35.9,,10.2,35.9,,reported,u_scheduler.pick_stream_q[2]$_SDFFE_PP0P_/CLK to u_packetizer.u_writer.fifo_q[0][47]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_core,clk_pkt,1773,-37.6,,11.3,37.6,80.0,pass,u_ring.gen_ram[0].u_ram.u_macro/clk to u_packetizer.capture_q[4]$_DFF_P_/CLK
func,typical,crossing_data,clk_pkt,clk_core,731,-13.0,,37.4,37.4,,reported,u_pcr.pcr_valid_q$_DFF_P_/CLK to u_config.value_q[33]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_pkt,clk_core,12,-9.0,,32.9,32.9,,reported,u_staging.second_half_q$_DFF_P_/CLK to u_config.offset_value_q[39]$_DFFE_PP_/CLK
func,typical,crossing_gate,clk_pkt,clk_core,40,-45.2,,-1.8,45.2,80.0,pass,u_packetizer.ring_rd_valid_q$_DFF_P_/CLK to u_ingress.u_out_gate.u_icg/CLK
func,typical,crossing_registers,clk_pkt,clk_core,743,-13.0,,37.4,37.4,80.0,pass,u_pcr.pcr_valid_q$_DFF_P_/CLK to u_config.value_q[33]$_DFFE_PP_/CLK
func,typical,crossing_data,clk_core,clk_eg,1837,-18.9,,27.1,27.1,,reported,u_config.rate_value_q[6]$_DFFE_PP_/CLK to u_egress.rate_q[2][6]$_SDFFE_PP0P_/CLK
func,typical,crossing_scan,clk_core,clk_eg,10,-16.6,,27.7,27.7,,reported,u_config.rate_dirty_q[12]$_SDFF_PP0_/CLK to u_egress.accumulator_q[9][13]$_SDFFE_PP0P_/CLK
func,typical,crossing_registers,clk_core,clk_eg,1847,-18.9,,27.7,27.7,80.0,pass,u_clock_gen.div_sync_q$_DFF_P_/CLK to u_rst_eg.u_sync.sync_q$_DFF_P_/CLK
func,typical,crossing_data,clk_eg,clk_core,1010,-31.9,,17.2,31.9,,reported,u_egress.underruns_q[14]$_SDFFE_PP0P_/CLK to u_config.reply_fifo_q[2][30]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_eg,clk_core,6,-25.2,,14.2,25.2,,reported,u_egress.capture_q[25]$_DFFE_PP_/CLK to u_scheduler.remainder_ring_q[45][11]$_DFF_P_/CLK
func,typical,crossing_registers,clk_eg,clk_core,1016,-31.9,,17.2,31.9,80.0,pass,u_egress.underruns_q[14]$_SDFFE_PP0P_/CLK to u_config.reply_fifo_q[2][30]$_DFFE_PP_/CLK
func,typical,crossing_data,clk_pkt,clk_eg,6154,10.1,,26.2,26.2,,reported,u_pcr.pcr_valid_q$_DFF_P_/CLK to u_egress.capture_q[50]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_pkt,clk_eg,1,13.5,,13.5,13.5,,reported,u_staging.port_discontinuity_q$_DFFE_PP_/CLK to u_egress.queue_q[15][14]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_pkt,clk_eg,6155,10.1,,26.2,26.2,80.0,pass,u_pcr.pcr_valid_q$_DFF_P_/CLK to u_egress.capture_q[50]$_DFFE_PP_/CLK
func,typical,crossing_data,clk_eg,clk_pkt,7203,-21.8,,-7.8,21.8,,reported,u_egress.due_open_q[11]$_SDFF_PP1_/CLK to u_packetizer.u_writer.stream_q[3]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_eg,clk_pkt,4,-22.4,,-12.0,22.4,,reported,u_egress.capture_q[0]$_DFFE_PP_/CLK to u_pcr.u_sync.sync_q[55]$_DFF_P_/CLK
func,typical,crossing_registers,clk_eg,clk_pkt,7207,-22.4,,-7.8,22.4,80.0,pass,u_egress.capture_q[0]$_DFFE_PP_/CLK to u_pcr.u_sync.sync_q[55]$_DFF_P_/CLK
func,fast,insertion,clk_core,,13531,116.8,145.5,173.9,173.9,350.0,pass,u_ingress.spill_q[132]$_DFF_P_/CLK
func,fast,skew,clk_core,,13531,116.8,145.5,173.9,57.1,80.0,pass,u_scheduler.u_context.u_macro/clk to u_ingress.spill_q[132]$_DFF_P_/CLK
func,fast,insertion,clk_eg,,1424,150.3,153.4,159.4,159.4,420.0,pass,u_rst_eg.u_sync.sync_q$_DFF_P_/CLK
func,fast,skew,clk_eg,,1424,150.3,153.4,159.4,9.1,80.0,pass,u_egress.accumulator_q[13][11]$_SDFFE_PP0P_/CLK to u_rst_eg.u_sync.sync_q$_DFF_P_/CLK
func,fast,insertion,clk_pkt,,2067,132.3,138.5,145.1,145.1,420.0,pass,u_packetizer.u_writer.unit_start_q$_DFFE_PP_/CLK
func,fast,skew,clk_pkt,,2067,132.3,138.5,145.1,12.8,80.0,pass,u_packetizer.rel_q[15]$_DFFE_PP_/CLK to u_packetizer.u_writer.unit_start_q$_DFFE_PP_/CLK
func,fast,insertion,clk_stc,,133,153.5,156.2,164.3,164.3,,reported,u_rst_stc.u_sync.meta_q$_DFF_P_/CLK
func,fast,skew,clk_stc,,133,153.5,156.2,164.3,10.8,80.0,pass,u_stc.gray_q[9]$_DFF_P_/CLK to u_rst_stc.u_sync.meta_q$_DFF_P_/CLK
func,fast,sram_offset,clk_core,,9,116.8,152.6,168.3,28.6,80.0,pass,u_scheduler.u_context.u_macro/clk
func,fast,sram_offset,clk_pkt,,4,137.7,138.9,140.5,2.0,80.0,pass,u_staging.g_sram[1].u_ram.u_macro/clk
func,fast,crossing_data,clk_core,clk_pkt,1764,-35.0,,10.2,35.0,,reported,u_ring.gen_ram[0].u_ram.u_macro/clk to u_packetizer.capture_q[79]$_DFF_P_/CLK
func,fast,crossing_scan,clk_core,clk_pkt,9,-37.4,,9.4,37.4,,reported,u_scheduler.pick_stream_q[2]$_SDFFE_PP0P_/CLK to u_packetizer.u_writer.fifo_q[0][47]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_core,clk_pkt,1773,-37.4,,10.2,37.4,80.0,pass,u_scheduler.pick_stream_q[2]$_SDFFE_PP0P_/CLK to u_packetizer.u_writer.fifo_q[0][47]$_DFFE_PP_/CLK
func,fast,crossing_data,clk_pkt,clk_core,731,-11.4,,34.6,34.6,,reported,u_pcr.pcr_valid_q$_DFF_P_/CLK to u_config.value_q[33]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_pkt,clk_core,12,-8.2,,34.7,34.7,,reported,u_staging.second_half_q$_DFF_P_/CLK to u_config.offset_value_q[39]$_DFFE_PP_/CLK
func,fast,crossing_gate,clk_pkt,clk_core,40,-36.8,,4.0,36.8,80.0,pass,u_packetizer.ring_rd_valid_q$_DFF_P_/CLK to u_ingress.u_out_gate.u_icg/CLK
func,fast,crossing_registers,clk_pkt,clk_core,743,-11.4,,34.7,34.7,80.0,pass,u_staging.pcr_q[8][0]$_DFFE_PP_/CLK to u_scheduler.due_head_q[2]$_SDFF_PP0_/CLK
func,fast,crossing_data,clk_core,clk_eg,1837,-20.7,,25.3,25.3,,reported,u_config.rate_value_q[6]$_DFFE_PP_/CLK to u_egress.rate_q[2][6]$_SDFFE_PP0P_/CLK
func,fast,crossing_scan,clk_core,clk_eg,10,-18.1,,26.2,26.2,,reported,u_config.rate_dirty_q[12]$_SDFF_PP0_/CLK to u_egress.accumulator_q[9][13]$_SDFFE_PP0P_/CLK
func,fast,crossing_registers,clk_core,clk_eg,1847,-20.7,,26.2,26.2,80.0,pass,u_clock_gen.div_sync_q$_DFF_P_/CLK to u_rst_eg.u_sync.sync_q$_DFF_P_/CLK
func,fast,crossing_data,clk_eg,clk_core,1010,-30.6,,19.0,30.6,,reported,u_egress.underruns_q[14]$_SDFFE_PP0P_/CLK to u_config.reply_fifo_q[2][30]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_eg,clk_core,6,-24.7,,15.9,24.7,,reported,u_egress.capture_q[25]$_DFFE_PP_/CLK to u_scheduler.remainder_ring_q[45][11]$_DFF_P_/CLK
func,fast,crossing_registers,clk_eg,clk_core,1016,-30.6,,19.0,30.6,80.0,pass,u_egress.underruns_q[14]$_SDFFE_PP0P_/CLK to u_config.reply_fifo_q[2][30]$_DFFE_PP_/CLK
func,fast,crossing_data,clk_pkt,clk_eg,6154,10.1,,26.4,26.4,,reported,u_pcr.pcr_valid_q$_DFF_P_/CLK to u_egress.capture_q[50]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_pkt,clk_eg,1,13.6,,13.6,13.6,,reported,u_staging.port_discontinuity_q$_DFFE_PP_/CLK to u_egress.queue_q[15][14]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_pkt,clk_eg,6155,10.1,,26.4,26.4,80.0,pass,u_pcr.pcr_valid_q$_DFF_P_/CLK to u_egress.capture_q[50]$_DFFE_PP_/CLK
func,fast,crossing_data,clk_eg,clk_pkt,7203,-21.7,,-8.0,21.7,,reported,u_egress.due_open_q[11]$_SDFF_PP1_/CLK to u_packetizer.u_writer.stream_q[3]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_eg,clk_pkt,4,-21.2,,-11.7,21.2,,reported,u_egress.capture_q[0]$_DFFE_PP_/CLK to u_pcr.u_sync.sync_q[55]$_DFF_P_/CLK
func,fast,crossing_registers,clk_eg,clk_pkt,7207,-21.7,,-8.0,21.7,80.0,pass,u_egress.due_open_q[11]$_SDFF_PP1_/CLK to u_packetizer.u_writer.stream_q[3]$_DFFE_PP_/CLK
shift,slow,insertion,clk_core,,17155,189.9,228.6,267.2,267.2,350.0,pass,u_ingress.spill_q[132]$_DFF_P_/CLK
shift,slow,skew,clk_core,,17155,189.9,228.6,267.2,77.3,80.0,pass,u_scheduler.u_context.u_macro/clk to u_ingress.spill_q[132]$_DFF_P_/CLK
shift,slow,sram_offset,clk_core,,13,189.9,230.9,257.7,38.7,80.0,pass,u_scheduler.u_context.u_macro/clk
shift,typical,insertion,clk_core,,17155,142.2,174.0,206.6,206.6,350.0,pass,u_ingress.spill_q[132]$_DFF_P_/CLK
shift,typical,skew,clk_core,,17155,142.2,174.0,206.6,64.4,80.0,pass,u_scheduler.u_context.u_macro/clk to u_ingress.spill_q[132]$_DFF_P_/CLK
shift,typical,sram_offset,clk_core,,13,142.2,176.7,199.1,31.8,80.0,pass,u_scheduler.u_context.u_macro/clk
shift,fast,insertion,clk_core,,17155,116.8,145.3,173.9,173.9,350.0,pass,u_ingress.spill_q[132]$_DFF_P_/CLK
shift,fast,skew,clk_core,,17155,116.8,145.3,173.9,57.1,80.0,pass,u_scheduler.u_context.u_macro/clk to u_ingress.spill_q[132]$_DFF_P_/CLK
shift,fast,sram_offset,clk_core,,13,116.8,148.4,168.3,28.4,80.0,pass,u_scheduler.u_context.u_macro/clk
