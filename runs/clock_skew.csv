mode,corner,figure,clock_or_launch,capture,count,min_ps,mean_ps,max_ps,judged_ps,limit_ps,result,where
func,slow,insertion,clk_core,,13531,203.7,229.3,264.9,264.9,350.0,pass,u_ingress.out_q[78]$_DFF_P_/CLK
func,slow,skew,clk_core,,13531,203.7,229.3,264.9,61.2,80.0,pass,u_scheduler.u_context.u_macro/clk to u_ingress.out_q[78]$_DFF_P_/CLK
func,slow,insertion,clk_eg,,1418,226.5,229.8,235.7,235.7,420.0,pass,u_egress.underruns_q[0]$_SDFFE_PP0P_/CLK
func,slow,skew,clk_eg,,1418,226.5,229.8,235.7,9.2,80.0,pass,u_egress.rate_q[11][9]$_SDFFE_PP0P_/CLK to u_egress.underruns_q[0]$_SDFFE_PP0P_/CLK
func,slow,insertion,clk_pkt,,2067,212.8,221.1,227.7,227.7,420.0,pass,u_packetizer.start_offset_q[1]$_DFFE_PP_/CLK
func,slow,skew,clk_pkt,,2067,212.8,221.1,227.7,14.9,80.0,pass,u_pcr.u_sync.meta_q[58]$_DFF_P_/CLK to u_packetizer.start_offset_q[1]$_DFFE_PP_/CLK
func,slow,insertion,clk_stc,,133,236.7,241.3,249.7,249.7,,reported,u_rst_stc.u_sync.sync_q$_DFF_P_/CLK
func,slow,skew,clk_stc,,133,236.7,241.3,249.7,13.1,80.0,pass,u_stc.count_q[17]$_DFF_P_/CLK to u_rst_stc.u_sync.sync_q$_DFF_P_/CLK
func,slow,sram_offset,clk_core,,9,203.7,226.8,259.6,30.2,80.0,pass,u_ring.gen_ram[5].u_ram.u_macro/clk
func,slow,sram_offset,clk_pkt,,4,213.7,214.7,216.4,7.4,80.0,pass,u_staging.g_sram[0].u_ram.u_macro/clk
func,slow,crossing_data,clk_core,clk_pkt,1764,-43.5,,12.6,43.5,,reported,u_ring.gen_ram[5].u_ram.u_macro/clk to u_packetizer.capture_q[35]$_DFF_P_/CLK
func,slow,crossing_scan,clk_core,clk_pkt,22,-47.4,,0.0,47.4,,reported,u_ingress.out_q[77]$_DFF_P_/CLK to u_packetizer.rotation_q[1]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_core,clk_pkt,1786,-47.4,,12.6,47.4,80.0,pass,u_ingress.out_q[77]$_DFF_P_/CLK to u_packetizer.rotation_q[1]$_DFFE_PP_/CLK
func,slow,crossing_data,clk_pkt,clk_core,731,-7.0,,41.1,41.1,,reported,u_pcr.pcr_valid_q$_DFF_P_/CLK to u_config.reply_fifo_q[2][33]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_pkt,clk_core,23,-3.0,,28.6,28.6,,reported,u_rst_pkt.u_sync.sync_q$_DFF_P_/CLK to u_clock_gen.div_sync_q$_DFF_P_/CLK
func,slow,crossing_gate,clk_pkt,clk_core,40,-61.6,,-13.4,61.6,80.0,pass,u_packetizer.job_q[21]$_DFFE_PP_/CLK to u_ring.gen_ram[3].u_ram.u_gate.u_icg/CLK
func,slow,crossing_registers,clk_pkt,clk_core,754,-7.0,,41.1,41.1,80.0,pass,u_pcr.pcr_valid_q$_DFF_P_/CLK to u_config.reply_fifo_q[2][33]$_DFFE_PP_/CLK
func,slow,crossing_data,clk_core,clk_eg,1837,-11.7,,21.4,21.4,,reported,u_scheduler.issued_streams_q[15]$_DFFE_PP_/CLK to u_egress.job_count_q[15][3]$_SDFFE_PP0P_/CLK
func,slow,crossing_scan,clk_core,clk_eg,9,-10.6,,17.0,17.0,,reported,u_scheduler.issued_streams_q[4]$_DFFE_PP_/CLK to u_egress.job_count_q[1][0]$_SDFFE_PP0P_/CLK
func,slow,crossing_registers,clk_core,clk_eg,1846,-11.7,,21.4,21.4,80.0,pass,u_scheduler.issued_streams_q[15]$_DFFE_PP_/CLK to u_egress.job_count_q[15][3]$_SDFFE_PP0P_/CLK
func,slow,crossing_data,clk_eg,clk_core,1025,-19.4,,11.3,19.4,,reported,u_egress.underruns_q[2]$_SDFFE_PP0P_/CLK to u_config.reply_fifo_q[2][18]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_eg,clk_core,7,-17.0,,9.0,17.0,,reported,u_egress.capture_q[29]$_DFFE_PP_/CLK to u_config.reply_fifo_q[3][40]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_eg,clk_core,1032,-19.4,,11.3,19.4,80.0,pass,u_egress.underruns_q[2]$_SDFFE_PP0P_/CLK to u_config.reply_fifo_q[2][18]$_DFFE_PP_/CLK
func,slow,crossing_data,clk_pkt,clk_eg,6148,1.5,,21.5,21.5,,reported,u_staging.full_q[9][0]$_DFFE_PP_/CLK to u_egress.job_count_q[15][3]$_SDFFE_PP0P_/CLK
func,slow,crossing_scan,clk_pkt,clk_eg,2,4.2,,5.2,5.2,,reported,u_staging.full_q[0][0]$_DFFE_PP_/CLK to u_egress.st_rd_start_q$_SDFF_PP0_/CLK
func,slow,crossing_registers,clk_pkt,clk_eg,6150,1.5,,21.5,21.5,80.0,pass,u_staging.full_q[9][0]$_DFFE_PP_/CLK to u_egress.job_count_q[15][3]$_SDFFE_PP0P_/CLK
func,slow,crossing_data,clk_eg,clk_pkt,7203,-11.7,,0.7,11.7,,reported,u_egress.due_open_q[0]$_SDFF_PP1_/CLK to u_packetizer.u_writer.previous_q[68]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_eg,clk_pkt,3,-10.6,,-3.2,10.6,,reported,u_egress.capture_q[94]$_DFFE_PP_/CLK to u_packetizer.u_writer.st_wr_data_q[106]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_eg,clk_pkt,7206,-11.7,,0.7,11.7,80.0,pass,u_egress.due_open_q[0]$_SDFF_PP1_/CLK to u_packetizer.u_writer.previous_q[68]$_DFFE_PP_/CLK
func,typical,insertion,clk_core,,13531,152.9,174.2,204.3,204.3,350.0,pass,u_ingress.out_q[78]$_DFF_P_/CLK
func,typical,skew,clk_core,,13531,152.9,174.2,204.3,51.4,80.0,pass,u_scheduler.u_context.u_macro/clk to u_ingress.out_q[78]$_DFF_P_/CLK
func,typical,insertion,clk_eg,,1418,173.7,177.2,183.3,183.3,420.0,pass,u_egress.underruns_q[0]$_SDFFE_PP0P_/CLK
func,typical,skew,clk_eg,,1418,173.7,177.2,183.3,9.6,80.0,pass,u_egress.rate_q[11][9]$_SDFFE_PP0P_/CLK to u_egress.underruns_q[0]$_SDFFE_PP0P_/CLK
func,typical,insertion,clk_pkt,,2067,160.4,166.7,173.9,173.9,420.0,pass,u_packetizer.start_offset_q[1]$_DFFE_PP_/CLK
func,typical,skew,clk_pkt,,2067,160.4,166.7,173.9,13.5,80.0,pass,u_packetizer.u_writer.fifo_q[0][50]$_DFFE_PP_/CLK to u_packetizer.start_offset_q[1]$_DFFE_PP_/CLK
func,typical,insertion,clk_stc,,133,183.5,188.3,197.0,197.0,,reported,u_rst_stc.u_sync.sync_q$_DFF_P_/CLK
func,typical,skew,clk_stc,,133,183.5,188.3,197.0,13.4,80.0,pass,u_stc.count_q[17]$_DFF_P_/CLK to u_rst_stc.u_sync.sync_q$_DFF_P_/CLK
func,typical,sram_offset,clk_core,,9,152.9,175.4,198.7,24.4,80.0,pass,u_ring.gen_ram[5].u_ram.u_macro/clk
func,typical,sram_offset,clk_pkt,,4,160.4,161.4,163.0,6.3,80.0,pass,u_staging.g_sram[0].u_ram.u_macro/clk
func,typical,crossing_data,clk_core,clk_pkt,1764,-37.8,,11.2,37.8,,reported,u_ring.gen_ram[5].u_ram.u_macro/clk to u_packetizer.capture_q[35]$_DFF_P_/CLK
func,typical,crossing_scan,clk_core,clk_pkt,22,-42.5,,0.8,42.5,,reported,u_ingress.out_q[30]$_DFF_P_/CLK to u_packetizer.u_writer.fifo_q[3][31]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_core,clk_pkt,1786,-42.5,,11.2,42.5,80.0,pass,u_ingress.out_q[30]$_DFF_P_/CLK to u_packetizer.u_writer.fifo_q[3][31]$_DFFE_PP_/CLK
func,typical,crossing_data,clk_pkt,clk_core,731,-4.6,,35.3,35.3,,reported,u_pcr.pcr_valid_q$_DFF_P_/CLK to u_config.reply_fifo_q[2][33]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_pkt,clk_core,23,-2.2,,24.9,24.9,,reported,u_rst_pkt.u_sync.sync_q$_DFF_P_/CLK to u_clock_gen.div_sync_q$_DFF_P_/CLK
func,typical,crossing_gate,clk_pkt,clk_core,40,-40.1,,-3.7,40.1,80.0,pass,u_packetizer.job_q[21]$_DFFE_PP_/CLK to u_ingress.u_out_gate.u_icg/CLK
func,typical,crossing_registers,clk_pkt,clk_core,754,-4.6,,35.3,35.3,80.0,pass,u_pcr.pcr_valid_q$_DFF_P_/CLK to u_config.reply_fifo_q[2][33]$_DFFE_PP_/CLK
func,typical,crossing_data,clk_core,clk_eg,1837,-11.9,,20.8,20.8,,reported,u_config.rate_stream_q[1]$_DFFE_PP_/CLK to u_egress.rate_q[11][9]$_SDFFE_PP0P_/CLK
func,typical,crossing_scan,clk_core,clk_eg,9,-10.6,,16.5,16.5,,reported,u_scheduler.issued_streams_q[4]$_DFFE_PP_/CLK to u_egress.job_count_q[1][0]$_SDFFE_PP0P_/CLK
func,typical,crossing_registers,clk_core,clk_eg,1846,-11.9,,20.8,20.8,80.0,pass,u_config.rate_stream_q[1]$_DFFE_PP_/CLK to u_egress.rate_q[11][9]$_SDFFE_PP0P_/CLK
func,typical,crossing_data,clk_eg,clk_core,1025,-19.8,,11.4,19.8,,reported,u_egress.underruns_q[2]$_SDFFE_PP0P_/CLK to u_config.reply_fifo_q[2][18]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_eg,clk_core,7,-17.3,,9.3,17.3,,reported,u_egress.capture_q[29]$_DFFE_PP_/CLK to u_config.reply_fifo_q[3][40]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_eg,clk_core,1032,-19.8,,11.4,19.8,80.0,pass,u_egress.underruns_q[2]$_SDFFE_PP0P_/CLK to u_config.reply_fifo_q[2][18]$_DFFE_PP_/CLK
func,typical,crossing_data,clk_pkt,clk_eg,6148,3.2,,22.0,22.0,,reported,u_staging.full_q[9][0]$_DFFE_PP_/CLK to u_egress.job_count_q[15][3]$_SDFFE_PP0P_/CLK
func,typical,crossing_scan,clk_pkt,clk_eg,2,5.6,,6.4,6.4,,reported,u_staging.full_q[0][0]$_DFFE_PP_/CLK to u_egress.st_rd_start_q$_SDFF_PP0_/CLK
func,typical,crossing_registers,clk_pkt,clk_eg,6150,3.2,,22.0,22.0,80.0,pass,u_staging.full_q[9][0]$_DFFE_PP_/CLK to u_egress.job_count_q[15][3]$_SDFFE_PP0P_/CLK
func,typical,crossing_data,clk_eg,clk_pkt,7203,-14.9,,-1.0,14.9,,reported,u_egress.due_open_q[0]$_SDFF_PP1_/CLK to u_packetizer.u_writer.previous_q[68]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_eg,clk_pkt,3,-11.5,,-4.2,11.5,,reported,u_egress.capture_q[94]$_DFFE_PP_/CLK to u_packetizer.u_writer.st_wr_data_q[106]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_eg,clk_pkt,7206,-14.9,,-1.0,14.9,80.0,pass,u_egress.due_open_q[0]$_SDFF_PP1_/CLK to u_packetizer.u_writer.previous_q[68]$_DFFE_PP_/CLK
func,fast,insertion,clk_core,,13531,126.0,145.2,171.9,171.9,350.0,pass,u_ingress.out_q[78]$_DFF_P_/CLK
func,fast,skew,clk_core,,13531,126.0,145.2,171.9,45.9,80.0,pass,u_scheduler.g_program[23].state_q[45]$_SDFF_PP0_/CLK to u_ingress.out_q[78]$_DFF_P_/CLK
func,fast,insertion,clk_eg,,1418,145.4,149.1,155.4,155.4,420.0,pass,u_egress.underruns_q[0]$_SDFFE_PP0P_/CLK
func,fast,skew,clk_eg,,1418,145.4,149.1,155.4,10.0,80.0,pass,u_egress.rate_q[11][9]$_SDFFE_PP0P_/CLK to u_egress.underruns_q[0]$_SDFFE_PP0P_/CLK
func,fast,insertion,clk_pkt,,2067,131.2,138.1,145.6,145.6,420.0,pass,u_packetizer.start_offset_q[1]$_DFFE_PP_/CLK
func,fast,skew,clk_pkt,,2067,131.2,138.1,145.6,14.3,80.0,pass,u_packetizer.u_writer.fifo_q[0][50]$_DFFE_PP_/CLK to u_packetizer.start_offset_q[1]$_DFFE_PP_/CLK
func,fast,insertion,clk_stc,,133,154.6,159.4,168.1,168.1,,reported,u_rst_stc.u_sync.sync_q$_DFF_P_/CLK
func,fast,skew,clk_stc,,133,154.6,159.4,168.1,13.5,80.0,pass,u_stc.count_q[17]$_DFF_P_/CLK to u_rst_stc.u_sync.sync_q$_DFF_P_/CLK
func,fast,sram_offset,clk_core,,9,126.0,148.9,167.3,22.1,80.0,pass,u_ring.gen_ram[5].u_ram.u_macro/clk
func,fast,sram_offset,clk_pkt,,4,132.3,133.2,134.8,5.8,80.0,pass,u_staging.g_sram[0].u_ram.u_macro/clk
func,fast,crossing_data,clk_core,clk_pkt,1764,-35.5,,9.9,35.5,,reported,u_ring.gen_ram[5].u_ram.u_macro/clk to u_packetizer.capture_q[35]$_DFF_P_/CLK
func,fast,crossing_scan,clk_core,clk_pkt,22,-39.4,,0.6,39.4,,reported,u_ingress.out_q[30]$_DFF_P_/CLK to u_packetizer.u_writer.fifo_q[3][31]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_core,clk_pkt,1786,-39.4,,9.9,39.4,80.0,pass,u_ingress.out_q[30]$_DFF_P_/CLK to u_packetizer.u_writer.fifo_q[3][31]$_DFFE_PP_/CLK
func,fast,crossing_data,clk_pkt,clk_core,731,-2.8,,32.8,32.8,,reported,u_pcr.pcr_valid_q$_DFF_P_/CLK to u_config.value_q[33]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_pkt,clk_core,23,-1.3,,26.0,26.0,,reported,u_packetizer.rel_q[15]$_DFFE_PP_/CLK to u_scheduler.g_program[45].state_q[37]$_SDFF_PP0_/CLK
func,fast,crossing_gate,clk_pkt,clk_core,40,-31.2,,2.4,31.2,80.0,pass,u_packetizer.job_q[21]$_DFFE_PP_/CLK to u_ingress.u_out_gate.u_icg/CLK
func,fast,crossing_registers,clk_pkt,clk_core,754,-2.8,,32.8,32.8,80.0,pass,u_pcr.pcr_valid_q$_DFF_P_/CLK to u_config.value_q[33]$_DFFE_PP_/CLK
func,fast,crossing_data,clk_core,clk_eg,1837,-13.5,,19.8,19.8,,reported,u_config.rate_stream_q[1]$_DFFE_PP_/CLK to u_egress.rate_q[11][9]$_SDFFE_PP0P_/CLK
func,fast,crossing_scan,clk_core,clk_eg,9,-11.8,,15.4,15.4,,reported,u_scheduler.issued_streams_q[4]$_DFFE_PP_/CLK to u_egress.job_count_q[1][0]$_SDFFE_PP0P_/CLK
func,fast,crossing_registers,clk_core,clk_eg,1846,-13.5,,19.8,19.8,80.0,pass,u_config.rate_stream_q[1]$_DFFE_PP_/CLK to u_egress.rate_q[11][9]$_SDFFE_PP0P_/CLK
func,fast,crossing_data,clk_eg,clk_core,1025,-19.4,,12.5,19.4,,reported,u_egress.underruns_q[2]$_SDFFE_PP0P_/CLK to u_config.reply_fifo_q[2][18]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_eg,clk_core,7,-16.6,,10.8,16.6,,reported,u_egress.capture_q[29]$_DFFE_PP_/CLK to u_config.reply_fifo_q[3][40]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_eg,clk_core,1032,-19.4,,12.5,19.4,80.0,pass,u_egress.underruns_q[2]$_SDFFE_PP0P_/CLK to u_config.reply_fifo_q[2][18]$_DFFE_PP_/CLK
func,fast,crossing_data,clk_pkt,clk_eg,6148,3.7,,21.9,21.9,,reported,u_staging.full_q[9][0]$_DFFE_PP_/CLK to u_egress.job_count_q[15][3]$_SDFFE_PP0P_/CLK
func,fast,crossing_scan,clk_pkt,clk_eg,2,6.0,,6.6,6.6,,reported,u_staging.full_q[0][0]$_DFFE_PP_/CLK to u_egress.st_rd_start_q$_SDFF_PP0_/CLK
func,fast,crossing_registers,clk_pkt,clk_eg,6150,3.7,,21.9,21.9,80.0,pass,u_staging.full_q[9][0]$_DFFE_PP_/CLK to u_egress.job_count_q[15][3]$_SDFFE_PP0P_/CLK
func,fast,crossing_data,clk_eg,clk_pkt,7203,-16.2,,-1.4,16.2,,reported,u_egress.due_open_q[0]$_SDFF_PP1_/CLK to u_packetizer.u_writer.previous_q[68]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_eg,clk_pkt,3,-11.6,,-4.4,11.6,,reported,u_egress.capture_q[94]$_DFFE_PP_/CLK to u_packetizer.u_writer.st_wr_data_q[106]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_eg,clk_pkt,7206,-16.2,,-1.4,16.2,80.0,pass,u_egress.due_open_q[0]$_SDFF_PP1_/CLK to u_packetizer.u_writer.previous_q[68]$_DFFE_PP_/CLK
shift,slow,insertion,clk_core,,17149,203.7,228.3,264.9,264.9,350.0,pass,u_ingress.out_q[78]$_DFF_P_/CLK
shift,slow,skew,clk_core,,17149,203.7,228.3,264.9,61.2,80.0,pass,u_scheduler.u_context.u_macro/clk to u_ingress.out_q[78]$_DFF_P_/CLK
shift,slow,sram_offset,clk_core,,13,203.7,223.1,259.6,31.3,80.0,pass,u_ring.gen_ram[5].u_ram.u_macro/clk
shift,typical,insertion,clk_core,,17149,152.9,173.6,204.3,204.3,350.0,pass,u_ingress.out_q[78]$_DFF_P_/CLK
shift,typical,skew,clk_core,,17149,152.9,173.6,204.3,51.4,80.0,pass,u_scheduler.u_context.u_macro/clk to u_ingress.out_q[78]$_DFF_P_/CLK
shift,typical,sram_offset,clk_core,,13,152.9,171.1,198.7,25.1,80.0,pass,u_ring.gen_ram[5].u_ram.u_macro/clk
shift,fast,insertion,clk_core,,17149,126.0,144.7,171.9,171.9,350.0,pass,u_ingress.out_q[78]$_DFF_P_/CLK
shift,fast,skew,clk_core,,17149,126.0,144.7,171.9,45.9,80.0,pass,u_scheduler.g_program[23].state_q[45]$_SDFF_PP0_/CLK to u_ingress.out_q[78]$_DFF_P_/CLK
shift,fast,sram_offset,clk_core,,13,126.0,144.0,167.3,22.6,80.0,pass,u_ring.gen_ram[5].u_ram.u_macro/clk
