mode,corner,figure,clock_or_launch,capture,count,min_ps,mean_ps,max_ps,judged_ps,limit_ps,result,where
func,slow,insertion,clk_core,,16459,227.9,248.7,280.8,280.8,350.0,pass,u_scheduler.winner_index_q[4]$_SDFFE_PP0P_/CLK
func,slow,skew,clk_core,,16459,227.9,248.7,280.8,52.9,80.0,pass,u_ingress.port_beat_q[12]$_DFF_P_/CLK to u_scheduler.winner_index_q[4]$_SDFFE_PP0P_/CLK
func,slow,insertion,clk_eg,,1363,232.5,241.6,247.4,247.4,420.0,pass,u_egress.capture_q[76]$_DFFE_PP_/CLK
func,slow,skew,clk_eg,,1363,232.5,241.6,247.4,14.8,80.0,pass,u_egress.underruns_q[10]$_DFFE_PP_/CLK to u_egress.capture_q[76]$_DFFE_PP_/CLK
func,slow,insertion,clk_pkt,,1999,207.3,227.0,236.9,236.9,420.0,pass,u_packetizer.u_writer.fifo_q[3][57]$_DFFE_PP_/CLK
func,slow,skew,clk_pkt,,1999,207.3,227.0,236.9,29.6,80.0,pass,u_packetizer.capture_q[65]$_DFF_P_/CLK to u_packetizer.u_writer.fifo_q[3][57]$_DFFE_PP_/CLK
func,slow,insertion,clk_stc,,133,267.1,268.7,272.9,272.9,,reported,u_rst_stc.u_sync.sync_q$_DFF_P_/CLK
func,slow,skew,clk_stc,,133,267.1,268.7,272.9,5.8,80.0,pass,u_stc.count_q[26]$_DFF_P_/CLK to u_rst_stc.u_sync.sync_q$_DFF_P_/CLK
func,slow,sram_offset,clk_core,,9,229.1,242.0,249.6,19.6,80.0,pass,u_ring.gen_ram[1].u_ram.u_macro/clk
func,slow,sram_offset,clk_pkt,,4,222.1,227.1,230.7,5.0,80.0,pass,u_staging.g_sram[0].u_ram.u_macro/clk
func,slow,crossing_data,clk_core,clk_pkt,1718,-49.0,,2.6,49.0,,reported,u_ring.read_sram_q[0]$_DFFE_PP_/CLK to u_packetizer.capture_q[65]$_DFF_P_/CLK
func,slow,crossing_scan,clk_core,clk_pkt,30,-41.2,,-4.8,41.2,,reported,u_scheduler.g_program[61].state_q[58]$_SDFF_PP0_/CLK to u_packetizer.capture_q[97]$_DFF_P_/CLK
func,slow,crossing_registers,clk_core,clk_pkt,1748,-49.0,,2.6,49.0,80.0,pass,u_ring.read_sram_q[0]$_DFFE_PP_/CLK to u_packetizer.capture_q[65]$_DFF_P_/CLK
func,slow,crossing_data,clk_pkt,clk_core,731,-4.8,,46.4,46.4,,reported,u_packetizer.job_q[23]$_DFFE_PP_/CLK to u_ring.gen_ram[1].u_ram.u_macro/clk
func,slow,crossing_scan,clk_pkt,clk_core,29,1.3,,46.9,46.9,,reported,u_packetizer.u_writer.previous_q[114]$_DFFE_PP_/CLK to u_scheduler.remainder_ring_q[60][10]$_DFF_P_/CLK
func,slow,crossing_gate,clk_pkt,clk_core,40,-59.3,,-38.5,59.3,80.0,pass,u_packetizer.job_q[23]$_DFFE_PP_/CLK to u_ring.gen_ram[1].u_ram.u_gate.u_icg/CLK
func,slow,crossing_registers,clk_pkt,clk_core,760,-4.8,,46.9,46.9,80.0,pass,u_packetizer.capture_q[127]$_DFF_P_/CLK to u_scheduler.u_pick_tree.group_key_q[55]$_DFF_P_/CLK
func,slow,crossing_data,clk_core,clk_eg,1835,-11.3,,11.2,11.3,,reported,u_config.reply_data_q[70]$_DFFE_PP_/CLK to u_egress.tdata_q[11]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_core,clk_eg,14,-31.2,,8.4,31.2,,reported,u_ingress.spill_q[120]$_DFF_P_/CLK to u_egress.queue_q[3][0]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_core,clk_eg,1849,-31.2,,11.2,31.2,80.0,pass,u_ingress.spill_q[120]$_DFF_P_/CLK to u_egress.queue_q[3][0]$_DFFE_PP_/CLK
func,slow,crossing_data,clk_eg,clk_core,1010,-12.9,,17.4,17.4,,reported,u_rst_eg.rst_q[0]$_DFF_P_/CLK to u_config.rate_q[28]$_SDFFE_PP0P_/CLK
func,slow,crossing_scan,clk_eg,clk_core,14,-10.8,,31.5,31.5,,reported,u_egress.waiting_q[0][12]$_DFFE_PP_/CLK to u_scheduler.remainder_ring_q[14][17]$_DFF_P_/CLK
func,slow,crossing_registers,clk_eg,clk_core,1024,-12.9,,31.5,31.5,80.0,pass,u_egress.queue_q[13][4]$_DFFE_PP_/CLK to u_ingress.spill_q[133]$_DFF_P_/CLK
func,slow,crossing_data,clk_pkt,clk_eg,6030,1.4,,24.4,24.4,,reported,u_staging.full_q[9][0]$_DFFE_PP_/CLK to u_egress.underruns_q[10]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_pkt,clk_eg,4,2.8,,24.8,24.8,,reported,u_pcr.dividend_q[64]$_DFFE_PP_/CLK to u_egress.underruns_q[15]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_pkt,clk_eg,6034,1.4,,24.8,24.8,80.0,pass,u_packetizer.u_writer.st_wr_data_q[2]$_DFFE_PP_/CLK to u_egress.capture_q[92]$_DFFE_PP_/CLK
func,slow,crossing_data,clk_eg,clk_pkt,5,-12.7,,-12.1,12.7,,reported,u_egress.st_rd_start_q$_DFF_P_/CLK to u_staging.start_q$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_eg,clk_pkt,3,-26.8,,-9.1,26.8,,reported,u_egress.capture_q[65]$_DFFE_PP_/CLK to u_packetizer.u_writer.fifo_q[2][29]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_eg,clk_pkt,8,-26.8,,-9.1,26.8,80.0,pass,u_egress.capture_q[65]$_DFFE_PP_/CLK to u_packetizer.u_writer.fifo_q[2][29]$_DFFE_PP_/CLK
func,typical,insertion,clk_core,,16459,172.0,189.2,212.4,212.4,350.0,pass,u_scheduler.winner_index_q[4]$_SDFFE_PP0P_/CLK
func,typical,skew,clk_core,,16459,172.0,189.2,212.4,40.4,80.0,pass,u_ingress.port_beat_q[12]$_DFF_P_/CLK to u_scheduler.winner_index_q[4]$_SDFFE_PP0P_/CLK
func,typical,insertion,clk_eg,,1363,175.9,185.7,191.3,191.3,420.0,pass,u_egress.capture_q[76]$_DFFE_PP_/CLK
func,typical,skew,clk_eg,,1363,175.9,185.7,191.3,15.4,80.0,pass,u_egress.underruns_q[10]$_DFFE_PP_/CLK to u_egress.capture_q[76]$_DFFE_PP_/CLK
func,typical,insertion,clk_pkt,,1999,154.6,174.0,183.8,183.8,420.0,pass,u_packetizer.u_writer.st_wr_data_q[52]$_DFFE_PP_/CLK
func,typical,skew,clk_pkt,,1999,154.6,174.0,183.8,29.3,80.0,pass,u_packetizer.capture_q[65]$_DFF_P_/CLK to u_packetizer.u_writer.st_wr_data_q[52]$_DFFE_PP_/CLK
func,typical,insertion,clk_stc,,133,206.7,208.1,212.0,212.0,,reported,u_rst_stc.u_sync.sync_q$_DFF_P_/CLK
func,typical,skew,clk_stc,,133,206.7,208.1,212.0,5.2,80.0,pass,u_stc.count_q[26]$_DFF_P_/CLK to u_rst_stc.u_sync.sync_q$_DFF_P_/CLK
func,typical,sram_offset,clk_core,,9,173.9,186.3,194.7,15.3,80.0,pass,u_scheduler.u_context.u_macro/clk
func,typical,sram_offset,clk_pkt,,4,168.5,173.3,176.8,5.5,80.0,pass,u_staging.g_sram[0].u_ram.u_macro/clk
func,typical,crossing_data,clk_core,clk_pkt,1718,-40.4,,6.2,40.4,,reported,u_ring.read_sram_q[0]$_DFFE_PP_/CLK to u_packetizer.capture_q[65]$_DFF_P_/CLK
func,typical,crossing_scan,clk_core,clk_pkt,30,-36.0,,-0.7,36.0,,reported,u_scheduler.g_program[61].state_q[58]$_SDFF_PP0_/CLK to u_packetizer.capture_q[97]$_DFF_P_/CLK
func,typical,crossing_registers,clk_core,clk_pkt,1748,-40.4,,6.2,40.4,80.0,pass,u_ring.read_sram_q[0]$_DFFE_PP_/CLK to u_packetizer.capture_q[65]$_DFF_P_/CLK
func,typical,crossing_data,clk_pkt,clk_core,731,-7.1,,38.5,38.5,,reported,u_packetizer.job_q[23]$_DFFE_PP_/CLK to u_ring.gen_ram[1].u_ram.u_macro/clk
func,typical,crossing_scan,clk_pkt,clk_core,29,-2.9,,37.8,37.8,,reported,u_packetizer.u_writer.previous_q[114]$_DFFE_PP_/CLK to u_scheduler.remainder_ring_q[60][10]$_DFF_P_/CLK
func,typical,crossing_gate,clk_pkt,clk_core,40,-46.2,,-25.6,46.2,80.0,pass,u_packetizer.job_q[23]$_DFFE_PP_/CLK to u_ring.gen_ram[1].u_ram.u_gate.u_icg/CLK
func,typical,crossing_registers,clk_pkt,clk_core,760,-7.1,,38.5,38.5,80.0,pass,u_packetizer.job_q[23]$_DFFE_PP_/CLK to u_ring.gen_ram[1].u_ram.u_macro/clk
func,typical,crossing_data,clk_core,clk_eg,1835,-6.6,,10.8,10.8,,reported,u_config.reply_data_q[70]$_DFFE_PP_/CLK to u_egress.tdata_q[11]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_core,clk_eg,14,-21.3,,8.7,21.3,,reported,u_ingress.spill_q[120]$_DFF_P_/CLK to u_egress.queue_q[3][0]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_core,clk_eg,1849,-21.3,,10.8,21.3,80.0,pass,u_ingress.spill_q[120]$_DFF_P_/CLK to u_egress.queue_q[3][0]$_DFFE_PP_/CLK
func,typical,crossing_data,clk_eg,clk_core,1010,-12.8,,12.5,12.8,,reported,u_rst_eg.rst_q[0]$_DFF_P_/CLK to u_config.rate_q[28]$_SDFFE_PP0P_/CLK
func,typical,crossing_scan,clk_eg,clk_core,14,-10.2,,21.6,21.6,,reported,u_egress.waiting_q[0][12]$_DFFE_PP_/CLK to u_scheduler.remainder_ring_q[14][17]$_DFF_P_/CLK
func,typical,crossing_registers,clk_eg,clk_core,1024,-12.8,,21.6,21.6,80.0,pass,u_egress.queue_q[13][4]$_DFFE_PP_/CLK to u_ingress.spill_q[133]$_DFF_P_/CLK
func,typical,crossing_data,clk_pkt,clk_eg,6030,-2.3,,21.9,21.9,,reported,u_staging.full_q[9][0]$_DFFE_PP_/CLK to u_egress.underruns_q[10]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_pkt,clk_eg,4,-1.5,,22.1,22.1,,reported,u_pcr.dividend_q[64]$_DFFE_PP_/CLK to u_egress.underruns_q[15]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_pkt,clk_eg,6034,-2.3,,22.1,22.1,80.0,pass,u_packetizer.u_writer.st_wr_data_q[2]$_DFFE_PP_/CLK to u_egress.capture_q[92]$_DFFE_PP_/CLK
func,typical,crossing_data,clk_eg,clk_pkt,5,-8.5,,-7.9,8.5,,reported,u_egress.st_rd_start_q$_DFF_P_/CLK to u_staging.start_q$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_eg,clk_pkt,3,-24.1,,-4.7,24.1,,reported,u_egress.capture_q[65]$_DFFE_PP_/CLK to u_packetizer.u_writer.fifo_q[2][29]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_eg,clk_pkt,8,-24.1,,-4.7,24.1,80.0,pass,u_egress.capture_q[65]$_DFFE_PP_/CLK to u_packetizer.u_writer.fifo_q[2][29]$_DFFE_PP_/CLK
func,fast,insertion,clk_core,,16459,142.2,157.5,176.5,176.5,350.0,pass,u_scheduler.winner_index_q[4]$_SDFFE_PP0P_/CLK
func,fast,skew,clk_core,,16459,142.2,157.5,176.5,34.3,80.0,pass,u_ingress.port_beat_q[12]$_DFF_P_/CLK to u_scheduler.winner_index_q[4]$_SDFFE_PP0P_/CLK
func,fast,insertion,clk_eg,,1363,145.7,155.9,161.4,161.4,420.0,pass,u_egress.capture_q[76]$_DFFE_PP_/CLK
func,fast,skew,clk_eg,,1363,145.7,155.9,161.4,15.8,80.0,pass,u_egress.underruns_q[10]$_DFFE_PP_/CLK to u_egress.capture_q[76]$_DFFE_PP_/CLK
func,fast,insertion,clk_pkt,,1999,127.4,146.4,156.1,156.1,420.0,pass,u_packetizer.u_writer.st_wr_data_q[52]$_DFFE_PP_/CLK
func,fast,skew,clk_pkt,,1999,127.4,146.4,156.1,28.7,80.0,pass,u_packetizer.capture_q[65]$_DFF_P_/CLK to u_packetizer.u_writer.st_wr_data_q[52]$_DFFE_PP_/CLK
func,fast,insertion,clk_stc,,133,173.6,174.9,178.6,178.6,,reported,u_rst_stc.u_sync.sync_q$_DFF_P_/CLK
func,fast,skew,clk_stc,,133,173.6,174.9,178.6,4.9,80.0,pass,u_stc.count_q[26]$_DFF_P_/CLK to u_rst_stc.u_sync.sync_q$_DFF_P_/CLK
func,fast,sram_offset,clk_core,,9,142.7,157.0,166.0,14.8,80.0,pass,u_scheduler.u_context.u_macro/clk
func,fast,sram_offset,clk_pkt,,4,140.2,144.9,148.4,6.3,80.0,pass,u_staging.g_sram[0].u_ram.u_macro/clk
func,fast,crossing_data,clk_core,clk_pkt,1718,-38.6,,8.6,38.6,,reported,u_ring.gen_ram[7].u_ram.u_macro/clk to u_packetizer.capture_q[65]$_DFF_P_/CLK
func,fast,crossing_scan,clk_core,clk_pkt,30,-31.9,,2.4,31.9,,reported,u_scheduler.g_program[61].state_q[58]$_SDFF_PP0_/CLK to u_packetizer.capture_q[97]$_DFF_P_/CLK
func,fast,crossing_registers,clk_core,clk_pkt,1748,-38.6,,8.6,38.6,80.0,pass,u_ring.gen_ram[7].u_ram.u_macro/clk to u_packetizer.capture_q[65]$_DFF_P_/CLK
func,fast,crossing_data,clk_pkt,clk_core,731,-8.4,,33.4,33.4,,reported,u_packetizer.job_q[23]$_DFFE_PP_/CLK to u_ring.gen_ram[1].u_ram.u_macro/clk
func,fast,crossing_scan,clk_pkt,clk_core,29,-5.4,,32.4,32.4,,reported,u_packetizer.u_writer.previous_q[114]$_DFFE_PP_/CLK to u_scheduler.remainder_ring_q[60][10]$_DFF_P_/CLK
func,fast,crossing_gate,clk_pkt,clk_core,40,-39.0,,-18.1,39.0,80.0,pass,u_packetizer.job_q[23]$_DFFE_PP_/CLK to u_ring.gen_ram[1].u_ram.u_gate.u_icg/CLK
func,fast,crossing_registers,clk_pkt,clk_core,760,-8.4,,33.4,33.4,80.0,pass,u_packetizer.job_q[23]$_DFFE_PP_/CLK to u_ring.gen_ram[1].u_ram.u_macro/clk
func,fast,crossing_data,clk_core,clk_eg,1835,-5.9,,10.6,10.6,,reported,u_scheduler.issued_streams_q[5]$_DFFE_PP_/CLK to u_egress.job_count_q[5][0]$_SDFFE_PP0P_/CLK
func,fast,crossing_scan,clk_core,clk_eg,14,-16.4,,8.9,16.4,,reported,u_ingress.spill_q[120]$_DFF_P_/CLK to u_egress.queue_q[3][0]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_core,clk_eg,1849,-16.4,,10.6,16.4,80.0,pass,u_ingress.spill_q[120]$_DFF_P_/CLK to u_egress.queue_q[3][0]$_DFFE_PP_/CLK
func,fast,crossing_data,clk_eg,clk_core,1010,-12.7,,12.7,12.7,,reported,u_rst_eg.rst_q[0]$_DFF_P_/CLK to u_config.rate_q[28]$_SDFFE_PP0P_/CLK
func,fast,crossing_scan,clk_eg,clk_core,14,-10.1,,16.7,16.7,,reported,u_egress.queue_q[9][10]$_DFFE_PP_/CLK to u_scheduler.remainder_ring_q[39][17]$_DFF_P_/CLK
func,fast,crossing_registers,clk_eg,clk_core,1024,-12.7,,16.7,16.7,80.0,pass,u_egress.queue_q[13][4]$_DFFE_PP_/CLK to u_ingress.spill_q[133]$_DFF_P_/CLK
func,fast,crossing_data,clk_pkt,clk_eg,6030,-5.1,,20.3,20.3,,reported,u_staging.full_q[9][0]$_DFFE_PP_/CLK to u_egress.underruns_q[10]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_pkt,clk_eg,4,-4.3,,20.0,20.0,,reported,u_pcr.dividend_q[64]$_DFFE_PP_/CLK to u_egress.underruns_q[15]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_pkt,clk_eg,6034,-5.1,,20.3,20.3,80.0,pass,u_staging.full_q[9][0]$_DFFE_PP_/CLK to u_egress.underruns_q[10]$_DFFE_PP_/CLK
func,fast,crossing_data,clk_eg,clk_pkt,5,-5.8,,-5.2,5.8,,reported,u_egress.st_rd_start_q$_DFF_P_/CLK to u_staging.start_q$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_eg,clk_pkt,3,-21.5,,-1.9,21.5,,reported,u_egress.capture_q[65]$_DFFE_PP_/CLK to u_packetizer.u_writer.fifo_q[2][29]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_eg,clk_pkt,8,-21.5,,-1.9,21.5,80.0,pass,u_egress.capture_q[65]$_DFFE_PP_/CLK to u_packetizer.u_writer.fifo_q[2][29]$_DFFE_PP_/CLK
shift,slow,insertion,clk_core,,19954,207.3,246.0,280.8,280.8,350.0,pass,u_scheduler.winner_index_q[4]$_SDFFE_PP0P_/CLK
shift,slow,skew,clk_core,,19954,207.3,246.0,280.8,73.5,80.0,pass,u_packetizer.capture_q[65]$_DFF_P_/CLK to u_scheduler.winner_index_q[4]$_SDFFE_PP0P_/CLK
shift,slow,sram_offset,clk_core,,13,222.1,237.4,249.6,24.0,80.0,pass,u_staging.g_sram[0].u_ram.u_macro/clk
shift,typical,insertion,clk_core,,19954,154.6,187.4,212.4,212.4,350.0,pass,u_scheduler.winner_index_q[4]$_SDFFE_PP0P_/CLK
shift,typical,skew,clk_core,,19954,154.6,187.4,212.4,57.9,80.0,pass,u_packetizer.capture_q[65]$_DFF_P_/CLK to u_scheduler.winner_index_q[4]$_SDFFE_PP0P_/CLK
shift,typical,sram_offset,clk_core,,13,168.5,182.3,194.7,18.9,80.0,pass,u_staging.g_sram[0].u_ram.u_macro/clk
shift,fast,insertion,clk_core,,19954,127.4,156.3,176.5,176.5,350.0,pass,u_scheduler.winner_index_q[4]$_SDFFE_PP0P_/CLK
shift,fast,skew,clk_core,,19954,127.4,156.3,176.5,49.0,80.0,pass,u_packetizer.capture_q[65]$_DFF_P_/CLK to u_scheduler.winner_index_q[4]$_SDFFE_PP0P_/CLK
shift,fast,sram_offset,clk_core,,13,140.2,153.3,166.0,16.1,80.0,pass,u_staging.g_sram[0].u_ram.u_macro/clk
