mode,corner,figure,clock_or_launch,capture,count,min_ps,mean_ps,max_ps,judged_ps,limit_ps,result,where
func,slow,insertion,clk_core,,13531,209.3,226.8,264.1,264.1,350.0,pass,u_ring.gen_ram[4].u_ram.u_macro/clk
func,slow,skew,clk_core,,13531,209.3,226.8,264.1,54.8,80.0,pass,u_scheduler.remainder_ring_q[21][0]$_DFF_P_/CLK to u_ring.gen_ram[4].u_ram.u_macro/clk
func,slow,insertion,clk_eg,,1363,218.3,221.9,226.6,226.6,420.0,pass,u_rst_eg.u_sync.meta_q$_DFF_P_/CLK
func,slow,skew,clk_eg,,1363,218.3,221.9,226.6,8.2,80.0,pass,u_egress.rate_q[14][4]$_DFFE_PP_/CLK to u_rst_eg.u_sync.meta_q$_DFF_P_/CLK
func,slow,insertion,clk_pkt,,1999,197.3,207.1,213.5,213.5,420.0,pass,u_pcr.count_q[26]$_DFF_P_/CLK
func,slow,skew,clk_pkt,,1999,197.3,207.1,213.5,16.2,80.0,pass,u_staging.g_sram[0].u_ram.u_macro/clk to u_pcr.count_q[26]$_DFF_P_/CLK
func,slow,insertion,clk_stc,,133,237.7,239.8,242.7,242.7,,reported,u_stc.count_q[47]$_DFF_P_/CLK
func,slow,skew,clk_stc,,133,237.7,239.8,242.7,5.0,80.0,pass,u_stc.gray_q[27]$_DFF_P_/CLK to u_stc.count_q[47]$_DFF_P_/CLK
func,slow,sram_offset,clk_core,,9,213.5,252.4,264.1,37.3,80.0,pass,u_ring.gen_ram[4].u_ram.u_macro/clk
func,slow,sram_offset,clk_pkt,,4,197.3,202.6,205.9,9.9,80.0,pass,u_staging.g_sram[0].u_ram.u_macro/clk
func,slow,crossing_data,clk_core,clk_pkt,1718,-61.0,,1.5,61.0,,reported,u_ring.gen_ram[4].u_ram.u_macro/clk to u_packetizer.capture_q[3]$_DFF_P_/CLK
func,slow,crossing_scan,clk_core,clk_pkt,17,-30.5,,-1.7,30.5,,reported,u_scheduler.u_job_queue.g_entry[31].entry[44]$_DFF_P_/CLK to u_packetizer.u_writer.fifo_q[0][118]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_core,clk_pkt,1735,-61.0,,1.5,61.0,80.0,pass,u_ring.gen_ram[4].u_ram.u_macro/clk to u_packetizer.capture_q[3]$_DFF_P_/CLK
func,slow,crossing_data,clk_pkt,clk_core,731,-2.1,,61.0,61.0,,reported,u_packetizer.rel_q[2]$_DFFE_PP_/CLK to u_scheduler.release_head_q[2]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_pkt,clk_core,19,-1.0,,37.7,37.7,,reported,u_packetizer.rel_q[14]$_DFFE_PP_/CLK to u_scheduler.u_job_queue.job_q[18]$_DFFE_PP_/CLK
func,slow,crossing_gate,clk_pkt,clk_core,40,-62.0,,-3.2,62.0,80.0,pass,u_packetizer.job_q[21]$_DFFE_PP_/CLK to u_ingress.u_out_gate.u_icg/CLK
func,slow,crossing_registers,clk_pkt,clk_core,750,-2.1,,61.0,61.0,80.0,pass,u_packetizer.rel_q[2]$_DFFE_PP_/CLK to u_scheduler.release_head_q[2]$_DFFE_PP_/CLK
func,slow,crossing_data,clk_core,clk_eg,1835,-20.5,,7.7,20.5,,reported,u_scheduler.issued_streams_q[4]$_DFFE_PP_/CLK to u_egress.job_count_q[4][5]$_SDFFE_PP0P_/CLK
func,slow,crossing_scan,clk_core,clk_eg,9,-15.3,,1.8,15.3,,reported,u_scheduler.remainder_ring_q[21][16]$_DFF_P_/CLK to u_egress.accumulator_q[6][10]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_core,clk_eg,1844,-20.5,,7.7,20.5,80.0,pass,u_scheduler.issued_streams_q[4]$_DFFE_PP_/CLK to u_egress.job_count_q[4][5]$_SDFFE_PP0P_/CLK
func,slow,crossing_data,clk_eg,clk_core,980,-12.0,,20.9,20.9,,reported,u_egress.underruns_q[7]$_DFFE_PP_/CLK to u_config.reply_fifo_q[3][23]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_eg,clk_core,7,-11.2,,14.7,14.7,,reported,u_egress.capture_q[32]$_DFFE_PP_/CLK to u_config.offset_hold_q[60]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_eg,clk_core,987,-12.0,,20.9,20.9,80.0,pass,u_egress.underruns_q[7]$_DFFE_PP_/CLK to u_config.reply_fifo_q[3][23]$_DFFE_PP_/CLK
func,slow,crossing_data,clk_pkt,clk_eg,6030,8.3,,29.0,29.0,,reported,u_rst_pkt.rst_q$_DFF_P_/CLK to u_egress.next_lost_q$_DFF_P_/CLK
func,slow,crossing_scan,clk_pkt,clk_eg,1,17.4,,17.4,17.4,,reported,u_staging.pcr_q[11][0]$_DFFE_PP_/CLK to u_egress.queue_q[9][9]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_pkt,clk_eg,6031,8.3,,29.0,29.0,80.0,pass,u_rst_pkt.rst_q$_DFF_P_/CLK to u_egress.next_lost_q$_DFF_P_/CLK
func,slow,crossing_data,clk_eg,clk_pkt,5,-16.4,,-15.4,16.4,,reported,u_egress.st_rd_start_q$_DFF_P_/CLK to u_staging.start_q$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_eg,clk_pkt,3,-22.2,,-15.7,22.2,,reported,u_egress.capture_q[123]$_DFFE_PP_/CLK to u_pcr.mirror_base_q[22]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_eg,clk_pkt,8,-22.2,,-15.4,22.2,80.0,pass,u_egress.capture_q[123]$_DFFE_PP_/CLK to u_pcr.mirror_base_q[22]$_DFFE_PP_/CLK
func,typical,insertion,clk_core,,13531,154.9,172.7,205.0,205.0,350.0,pass,u_ring.gen_ram[4].u_ram.u_macro/clk
func,typical,skew,clk_core,,13531,154.9,172.7,205.0,50.1,80.0,pass,u_scheduler.g_program[16].state_q[98]$_SDFF_PP0_/CLK to u_ring.gen_ram[4].u_ram.u_macro/clk
func,typical,insertion,clk_eg,,1363,166.8,170.4,174.5,174.5,420.0,pass,u_rst_eg.u_sync.meta_q$_DFF_P_/CLK
func,typical,skew,clk_eg,,1363,166.8,170.4,174.5,7.6,80.0,pass,u_egress.capture_q[108]$_DFFE_PP_/CLK to u_rst_eg.u_sync.meta_q$_DFF_P_/CLK
func,typical,insertion,clk_pkt,,1999,144.5,156.6,162.6,162.6,420.0,pass,u_packetizer.length_q[13]$_DFFE_PP_/CLK
func,typical,skew,clk_pkt,,1999,144.5,156.6,162.6,18.1,80.0,pass,u_staging.g_sram[0].u_ram.u_macro/clk to u_packetizer.length_q[13]$_DFFE_PP_/CLK
func,typical,insertion,clk_stc,,133,183.3,185.4,188.2,188.2,,reported,u_stc.count_q[47]$_DFF_P_/CLK
func,typical,skew,clk_stc,,133,183.3,185.4,188.2,5.0,80.0,pass,u_stc.gray_q[27]$_DFF_P_/CLK to u_stc.count_q[47]$_DFF_P_/CLK
func,typical,sram_offset,clk_core,,9,159.4,193.8,205.0,32.3,80.0,pass,u_ring.gen_ram[4].u_ram.u_macro/clk
func,typical,sram_offset,clk_pkt,,4,144.5,150.1,153.4,12.1,80.0,pass,u_staging.g_sram[0].u_ram.u_macro/clk
func,typical,crossing_data,clk_core,clk_pkt,1718,-52.4,,1.0,52.4,,reported,u_ring.gen_ram[4].u_ram.u_macro/clk to u_packetizer.capture_q[3]$_DFF_P_/CLK
func,typical,crossing_scan,clk_core,clk_pkt,17,-26.3,,-1.8,26.3,,reported,u_scheduler.u_job_queue.g_entry[31].entry[44]$_DFF_P_/CLK to u_packetizer.u_writer.fifo_q[0][118]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_core,clk_pkt,1735,-52.4,,1.0,52.4,80.0,pass,u_ring.gen_ram[4].u_ram.u_macro/clk to u_packetizer.capture_q[3]$_DFF_P_/CLK
func,typical,crossing_data,clk_pkt,clk_core,731,-1.8,,52.4,52.4,,reported,u_packetizer.rel_q[2]$_DFFE_PP_/CLK to u_scheduler.release_head_q[2]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_pkt,clk_core,19,-0.9,,33.4,33.4,,reported,u_packetizer.rel_q[14]$_DFFE_PP_/CLK to u_scheduler.u_job_queue.job_q[18]$_DFFE_PP_/CLK
func,typical,crossing_gate,clk_pkt,clk_core,40,-45.8,,3.5,45.8,80.0,pass,u_packetizer.job_q[21]$_DFFE_PP_/CLK to u_ingress.u_out_gate.u_icg/CLK
func,typical,crossing_registers,clk_pkt,clk_core,750,-1.8,,52.4,52.4,80.0,pass,u_packetizer.rel_q[2]$_DFFE_PP_/CLK to u_scheduler.release_head_q[2]$_DFFE_PP_/CLK
func,typical,crossing_data,clk_core,clk_eg,1835,-17.0,,6.7,17.0,,reported,u_scheduler.issued_streams_q[4]$_DFFE_PP_/CLK to u_egress.job_count_q[4][5]$_SDFFE_PP0P_/CLK
func,typical,crossing_scan,clk_core,clk_eg,9,-12.4,,1.9,12.4,,reported,u_scheduler.remainder_ring_q[21][16]$_DFF_P_/CLK to u_egress.accumulator_q[6][10]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_core,clk_eg,1844,-17.0,,6.7,17.0,80.0,pass,u_scheduler.issued_streams_q[4]$_DFFE_PP_/CLK to u_egress.job_count_q[4][5]$_SDFFE_PP0P_/CLK
func,typical,crossing_data,clk_eg,clk_core,980,-10.7,,17.8,17.8,,reported,u_egress.underruns_q[7]$_DFFE_PP_/CLK to u_config.reply_fifo_q[3][23]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_eg,clk_core,7,-9.5,,11.7,11.7,,reported,u_egress.capture_q[32]$_DFFE_PP_/CLK to u_config.offset_hold_q[60]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_eg,clk_core,987,-10.7,,17.8,17.8,80.0,pass,u_egress.underruns_q[7]$_DFFE_PP_/CLK to u_config.reply_fifo_q[3][23]$_DFFE_PP_/CLK
func,typical,crossing_data,clk_pkt,clk_eg,6030,7.6,,29.5,29.5,,reported,u_rst_pkt.rst_q$_DFF_P_/CLK to u_egress.next_lost_q$_DFF_P_/CLK
func,typical,crossing_scan,clk_pkt,clk_eg,1,16.6,,16.6,16.6,,reported,u_staging.pcr_q[11][0]$_DFFE_PP_/CLK to u_egress.queue_q[9][9]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_pkt,clk_eg,6031,7.6,,29.5,29.5,80.0,pass,u_rst_pkt.rst_q$_DFF_P_/CLK to u_egress.next_lost_q$_DFF_P_/CLK
func,typical,crossing_data,clk_eg,clk_pkt,5,-15.4,,-14.7,15.4,,reported,u_egress.st_rd_start_q$_DFF_P_/CLK to u_staging.start_q$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_eg,clk_pkt,3,-18.5,,-14.5,18.5,,reported,u_egress.capture_q[123]$_DFFE_PP_/CLK to u_pcr.mirror_base_q[22]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_eg,clk_pkt,8,-18.5,,-14.5,18.5,80.0,pass,u_egress.capture_q[123]$_DFFE_PP_/CLK to u_pcr.mirror_base_q[22]$_DFFE_PP_/CLK
func,fast,insertion,clk_core,,13531,124.6,144.0,174.0,174.0,350.0,pass,u_ring.gen_ram[4].u_ram.u_macro/clk
func,fast,skew,clk_core,,13531,124.6,144.0,174.0,49.3,80.0,pass,u_scheduler.g_program[32].state_q[98]$_SDFF_PP0_/CLK to u_ring.gen_ram[4].u_ram.u_macro/clk
func,fast,insertion,clk_eg,,1363,138.9,142.9,146.8,146.8,420.0,pass,u_rst_eg.u_sync.meta_q$_DFF_P_/CLK
func,fast,skew,clk_eg,,1363,138.9,142.9,146.8,7.9,80.0,pass,u_egress.capture_q[108]$_DFFE_PP_/CLK to u_rst_eg.u_sync.meta_q$_DFF_P_/CLK
func,fast,insertion,clk_pkt,,1999,117.0,130.7,136.9,136.9,420.0,pass,u_packetizer.length_q[13]$_DFFE_PP_/CLK
func,fast,skew,clk_pkt,,1999,117.0,130.7,136.9,19.8,80.0,pass,u_staging.g_sram[0].u_ram.u_macro/clk to u_packetizer.length_q[13]$_DFFE_PP_/CLK
func,fast,insertion,clk_stc,,133,153.4,155.6,158.4,158.4,,reported,u_stc.count_q[47]$_DFF_P_/CLK
func,fast,skew,clk_stc,,133,153.4,155.6,158.4,5.0,80.0,pass,u_stc.gray_q[27]$_DFF_P_/CLK to u_stc.count_q[47]$_DFF_P_/CLK
func,fast,sram_offset,clk_core,,9,130.1,162.9,174.0,30.0,80.0,pass,u_ring.gen_ram[4].u_ram.u_macro/clk
func,fast,sram_offset,clk_pkt,,4,117.0,122.6,126.0,13.7,80.0,pass,u_staging.g_sram[0].u_ram.u_macro/clk
func,fast,crossing_data,clk_core,clk_pkt,1718,-47.2,,1.6,47.2,,reported,u_ring.gen_ram[4].u_ram.u_macro/clk to u_packetizer.capture_q[3]$_DFF_P_/CLK
func,fast,crossing_scan,clk_core,clk_pkt,17,-23.3,,-0.9,23.3,,reported,u_scheduler.u_job_queue.g_entry[31].entry[44]$_DFF_P_/CLK to u_packetizer.u_writer.fifo_q[0][118]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_core,clk_pkt,1735,-47.2,,1.6,47.2,80.0,pass,u_ring.gen_ram[4].u_ram.u_macro/clk to u_packetizer.capture_q[3]$_DFF_P_/CLK
func,fast,crossing_data,clk_pkt,clk_core,731,-2.6,,47.2,47.2,,reported,u_packetizer.rel_q[2]$_DFFE_PP_/CLK to u_scheduler.release_head_q[2]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_pkt,clk_core,19,-1.8,,29.9,29.9,,reported,u_packetizer.rel_q[14]$_DFFE_PP_/CLK to u_scheduler.u_job_queue.job_q[18]$_DFFE_PP_/CLK
func,fast,crossing_gate,clk_pkt,clk_core,40,-38.5,,6.6,38.5,80.0,pass,u_packetizer.job_q[21]$_DFFE_PP_/CLK to u_ingress.u_out_gate.u_icg/CLK
func,fast,crossing_registers,clk_pkt,clk_core,750,-2.6,,47.2,47.2,80.0,pass,u_packetizer.rel_q[2]$_DFFE_PP_/CLK to u_scheduler.release_head_q[2]$_DFFE_PP_/CLK
func,fast,crossing_data,clk_core,clk_eg,1835,-15.9,,5.9,15.9,,reported,u_scheduler.issued_streams_q[4]$_DFFE_PP_/CLK to u_egress.job_count_q[4][5]$_SDFFE_PP0P_/CLK
func,fast,crossing_scan,clk_core,clk_eg,9,-11.3,,1.5,11.3,,reported,u_scheduler.remainder_ring_q[21][16]$_DFF_P_/CLK to u_egress.accumulator_q[6][10]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_core,clk_eg,1844,-15.9,,5.9,15.9,80.0,pass,u_scheduler.issued_streams_q[4]$_DFFE_PP_/CLK to u_egress.job_count_q[4][5]$_SDFFE_PP0P_/CLK
func,fast,crossing_data,clk_eg,clk_core,980,-9.6,,16.9,16.9,,reported,u_egress.underruns_q[7]$_DFFE_PP_/CLK to u_config.reply_fifo_q[3][23]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_eg,clk_core,7,-8.0,,10.8,10.8,,reported,u_egress.capture_q[32]$_DFFE_PP_/CLK to u_config.offset_hold_q[60]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_eg,clk_core,987,-9.6,,16.9,16.9,80.0,pass,u_egress.underruns_q[7]$_DFFE_PP_/CLK to u_config.reply_fifo_q[3][23]$_DFFE_PP_/CLK
func,fast,crossing_data,clk_pkt,clk_eg,6030,5.6,,29.2,29.2,,reported,u_pcr.pcr_base_q[29]$_DFF_P_/CLK to u_egress.capture_q[52]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_pkt,clk_eg,1,15.2,,15.2,15.2,,reported,u_staging.pcr_q[11][0]$_DFFE_PP_/CLK to u_egress.queue_q[9][9]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_pkt,clk_eg,6031,5.6,,29.2,29.2,80.0,pass,u_pcr.pcr_base_q[29]$_DFF_P_/CLK to u_egress.capture_q[52]$_DFFE_PP_/CLK
func,fast,crossing_data,clk_eg,clk_pkt,5,-13.9,,-13.3,13.9,,reported,u_egress.st_rd_start_q$_DFF_P_/CLK to u_staging.start_q$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_eg,clk_pkt,3,-16.2,,-12.9,16.2,,reported,u_egress.due_valid_q$_SDFF_PP0_/CLK to u_packetizer.u_writer.st_wr_stream_q[3]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_eg,clk_pkt,8,-16.2,,-12.9,16.2,80.0,pass,u_egress.due_valid_q$_SDFF_PP0_/CLK to u_packetizer.u_writer.st_wr_stream_q[3]$_DFFE_PP_/CLK
shift,slow,insertion,clk_core,,17026,197.3,224.1,264.1,264.1,350.0,pass,u_ring.gen_ram[4].u_ram.u_macro/clk
shift,slow,skew,clk_core,,17026,197.3,224.1,264.1,66.8,80.0,pass,u_staging.g_sram[0].u_ram.u_macro/clk to u_ring.gen_ram[4].u_ram.u_macro/clk
shift,slow,sram_offset,clk_core,,13,197.3,237.1,264.1,40.0,80.0,pass,u_ring.gen_ram[4].u_ram.u_macro/clk
shift,typical,insertion,clk_core,,17026,144.5,170.6,205.0,205.0,350.0,pass,u_ring.gen_ram[4].u_ram.u_macro/clk
shift,typical,skew,clk_core,,17026,144.5,170.6,205.0,60.5,80.0,pass,u_staging.g_sram[0].u_ram.u_macro/clk to u_ring.gen_ram[4].u_ram.u_macro/clk
shift,typical,sram_offset,clk_core,,13,144.5,180.4,205.0,34.4,80.0,pass,u_ring.gen_ram[4].u_ram.u_macro/clk
shift,fast,insertion,clk_core,,17026,117.0,142.3,174.0,174.0,350.0,pass,u_ring.gen_ram[4].u_ram.u_macro/clk
shift,fast,skew,clk_core,,17026,117.0,142.3,174.0,56.9,80.0,pass,u_staging.g_sram[0].u_ram.u_macro/clk to u_ring.gen_ram[4].u_ram.u_macro/clk
shift,fast,sram_offset,clk_core,,13,117.0,150.5,174.0,31.7,80.0,pass,u_ring.gen_ram[4].u_ram.u_macro/clk
