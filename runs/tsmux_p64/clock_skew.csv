mode,corner,figure,clock_or_launch,capture,count,min_ps,mean_ps,max_ps,judged_ps,limit_ps,result,where
func,slow,insertion,clk_core,,16469,191.5,234.8,267.2,267.2,350.0,pass,u_ingress.spill_q[120]$_DFF_P_/CLK
func,slow,skew,clk_core,,16469,191.5,234.8,267.2,75.7,80.0,pass,u_scheduler.u_context.u_macro/clk to u_ingress.spill_q[120]$_DFF_P_/CLK
func,slow,insertion,clk_eg,,1624,222.3,227.6,233.6,233.6,420.0,pass,u_egress.capture_q[21]$_DFFE_PP_/CLK
func,slow,skew,clk_eg,,1624,222.3,227.6,233.6,11.3,80.0,pass,u_egress.unsent_q[15][1]$_SDFFE_PP0P_/CLK to u_egress.capture_q[21]$_DFFE_PP_/CLK
func,slow,insertion,clk_pkt,,2089,212.1,224.8,229.5,229.5,420.0,pass,u_packetizer.u_writer.previous_q[94]$_DFFE_PP_/CLK
func,slow,skew,clk_pkt,,2089,212.1,224.8,229.5,17.4,80.0,pass,u_staging.g_sram[0].u_ram.u_macro/clk to u_packetizer.u_writer.previous_q[94]$_DFFE_PP_/CLK
func,slow,insertion,clk_stc,,133,240.4,243.1,246.3,246.3,,reported,u_rst_stc.rst_q$_DFF_P_/CLK
func,slow,skew,clk_stc,,133,240.4,243.1,246.3,5.9,80.0,pass,u_rst_stc.u_sync.sync_q$_DFF_P_/CLK to u_rst_stc.rst_q$_DFF_P_/CLK
func,slow,sram_offset,clk_core,,9,191.5,224.9,255.1,43.3,80.0,pass,u_scheduler.u_context.u_macro/clk
func,slow,sram_offset,clk_pkt,,4,212.1,213.6,215.0,12.7,80.0,pass,u_staging.g_sram[0].u_ram.u_macro/clk
func,slow,crossing_data,clk_core,clk_pkt,1780,-41.1,,9.7,41.1,,reported,u_ring.gen_ram[4].u_ram.u_macro/clk to u_packetizer.capture_q[80]$_DFF_P_/CLK
func,slow,crossing_scan,clk_core,clk_pkt,27,-29.2,,2.6,29.2,,reported,u_scheduler.u_job_queue.g_entry[24].entry[41]$_DFF_P_/CLK to u_packetizer.job_q[34]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_core,clk_pkt,1807,-41.1,,9.7,41.1,80.0,pass,u_ring.gen_ram[4].u_ram.u_macro/clk to u_packetizer.capture_q[80]$_DFF_P_/CLK
func,slow,crossing_data,clk_pkt,clk_core,740,-6.9,,41.2,41.2,,reported,u_packetizer.ring_rd_valid_q$_DFF_P_/CLK to u_ring.gen_ram[3].u_ram.u_macro/clk
func,slow,crossing_scan,clk_pkt,clk_core,25,-2.3,,25.8,25.8,,reported,u_pcr.pcr_base_q[20]$_DFF_P_/CLK to u_scheduler.mb_rate_q[2]$_DFFE_PP_/CLK
func,slow,crossing_gate,clk_pkt,clk_core,40,-61.7,,-14.4,61.7,80.0,pass,u_packetizer.ring_rd_valid_q$_DFF_P_/CLK to u_ring.gen_ram[3].u_ram.u_gate.u_icg/CLK
func,slow,crossing_registers,clk_pkt,clk_core,765,-6.9,,41.2,41.2,80.0,pass,u_packetizer.ring_rd_valid_q$_DFF_P_/CLK to u_ring.gen_ram[3].u_ram.u_macro/clk
func,slow,crossing_data,clk_core,clk_eg,3132,-16.2,,7.7,16.2,,reported,u_config.rate_valid_q$_DFFE_PP_/CLK to u_egress.rate_q[12][13]$_SDFFE_PP0P_/CLK
func,slow,crossing_scan,clk_core,clk_eg,10,-13.9,,0.7,13.9,,reported,u_config.rate_q[172]$_SDFFE_PP0P_/CLK to u_egress.accumulator_q[4][13]$_SDFFE_PP0P_/CLK
func,slow,crossing_registers,clk_core,clk_eg,3142,-16.2,,7.7,16.2,80.0,pass,u_config.rate_valid_q$_DFFE_PP_/CLK to u_egress.rate_q[12][13]$_SDFFE_PP0P_/CLK
func,slow,crossing_data,clk_eg,clk_core,976,-8.7,,12.9,12.9,,reported,u_egress.underruns_q[4]$_SDFFE_PP0P_/CLK to u_config.value_q[20]$_DFFE_PP_/CLK
func,slow,crossing_scan,clk_eg,clk_core,12,-2.5,,12.0,12.0,,reported,u_egress.capture_q[14]$_DFFE_PP_/CLK to u_config.reply_fifo_q[0][16]$_DFFE_PP_/CLK
func,slow,crossing_registers,clk_eg,clk_core,988,-8.7,,12.9,12.9,80.0,pass,u_egress.underruns_q[4]$_SDFFE_PP0P_/CLK to u_config.value_q[20]$_DFFE_PP_/CLK
func,slow,crossing_data,clk_pkt,clk_eg,13988,-6.2,,21.5,21.5,,reported,u_staging.full_q[10][0]$_DFFE_PP_/CLK to u_egress.unsent_q[15][1]$_SDFFE_PP0P_/CLK
func,slow,crossing_scan,clk_pkt,clk_eg,4,-2.5,,7.8,7.8,,reported,u_staging.full_q[15][0]$_DFFE_PP_/CLK to u_egress.owed_q[13][0]$_SDFFE_PP0P_/CLK
func,slow,crossing_registers,clk_pkt,clk_eg,13992,-6.2,,21.5,21.5,80.0,pass,u_staging.full_q[10][0]$_DFFE_PP_/CLK to u_egress.unsent_q[15][1]$_SDFFE_PP0P_/CLK
func,slow,crossing_data,clk_eg,clk_pkt,86792,-17.6,,6.8,17.6,,reported,u_egress.owed_q[5][0]$_SDFFE_PP0P_/CLK to u_staging.g_sram[0].u_ram.u_macro/clk
func,slow,crossing_scan,clk_eg,clk_pkt,2,-3.3,,-1.1,3.3,,reported,u_egress.capture_q[91]$_DFFE_PP_/CLK to u_pcr.pcr_ext_q[7]$_DFF_P_/CLK
func,slow,crossing_gate,clk_eg,clk_pkt,256,-65.2,,-57.8,65.2,80.0,pass,u_egress.owed_q[5][0]$_SDFFE_PP0P_/CLK to u_staging.g_sram[0].u_ram.u_gate.u_icg/CLK
func,slow,crossing_registers,clk_eg,clk_pkt,86794,-17.6,,6.8,17.6,80.0,pass,u_egress.owed_q[5][0]$_SDFFE_PP0P_/CLK to u_staging.g_sram[0].u_ram.u_macro/clk
func,typical,insertion,clk_core,,16469,145.4,180.5,206.0,206.0,350.0,pass,u_ingress.spill_q[120]$_DFF_P_/CLK
func,typical,skew,clk_core,,16469,145.4,180.5,206.0,60.6,80.0,pass,u_scheduler.u_context.u_macro/clk to u_ingress.spill_q[120]$_DFF_P_/CLK
func,typical,insertion,clk_eg,,1624,171.4,175.9,182.4,182.4,420.0,pass,u_rst_eg.u_sync.sync_q$_DFF_P_/CLK
func,typical,skew,clk_eg,,1624,171.4,175.9,182.4,11.0,80.0,pass,u_egress.unsent_q[15][1]$_SDFFE_PP0P_/CLK to u_rst_eg.u_sync.sync_q$_DFF_P_/CLK
func,typical,insertion,clk_pkt,,2089,159.0,170.8,175.3,175.3,420.0,pass,u_packetizer.u_writer.previous_q[94]$_DFFE_PP_/CLK
func,typical,skew,clk_pkt,,2089,159.0,170.8,175.3,16.4,80.0,pass,u_staging.g_sram[0].u_ram.u_macro/clk to u_packetizer.u_writer.previous_q[94]$_DFFE_PP_/CLK
func,typical,insertion,clk_stc,,133,187.9,189.6,192.6,192.6,,reported,u_rst_stc.rst_q$_DFF_P_/CLK
func,typical,skew,clk_stc,,133,187.9,189.6,192.6,4.7,80.0,pass,u_rst_stc.u_sync.sync_q$_DFF_P_/CLK to u_rst_stc.rst_q$_DFF_P_/CLK
func,typical,sram_offset,clk_core,,9,145.4,175.5,194.1,35.0,80.0,pass,u_scheduler.u_context.u_macro/clk
func,typical,sram_offset,clk_pkt,,4,159.0,160.3,161.8,11.8,80.0,pass,u_staging.g_sram[0].u_ram.u_macro/clk
func,typical,crossing_data,clk_core,clk_pkt,1780,-34.1,,5.1,34.1,,reported,u_ring.gen_ram[4].u_ram.u_macro/clk to u_packetizer.capture_q[80]$_DFF_P_/CLK
func,typical,crossing_scan,clk_core,clk_pkt,27,-26.9,,2.5,26.9,,reported,u_scheduler.u_job_queue.g_entry[24].entry[41]$_DFF_P_/CLK to u_packetizer.job_q[34]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_core,clk_pkt,1807,-34.1,,5.1,34.1,80.0,pass,u_ring.gen_ram[4].u_ram.u_macro/clk to u_packetizer.capture_q[80]$_DFF_P_/CLK
func,typical,crossing_data,clk_pkt,clk_core,740,-0.3,,34.2,34.2,,reported,u_packetizer.ring_rd_valid_q$_DFF_P_/CLK to u_ring.gen_ram[3].u_ram.u_macro/clk
func,typical,crossing_scan,clk_pkt,clk_core,25,-2.1,,24.5,24.5,,reported,u_pcr.pcr_base_q[20]$_DFF_P_/CLK to u_scheduler.mb_rate_q[2]$_DFFE_PP_/CLK
func,typical,crossing_gate,clk_pkt,clk_core,40,-42.8,,-5.7,42.8,80.0,pass,u_packetizer.ring_rd_valid_q$_DFF_P_/CLK to u_ingress.u_out_gate.u_icg/CLK
func,typical,crossing_registers,clk_pkt,clk_core,765,-2.1,,34.2,34.2,80.0,pass,u_packetizer.ring_rd_addr_q[0]$_DFFE_PP_/CLK to u_ring.gen_ram[4].u_ram.u_macro/clk
func,typical,crossing_data,clk_core,clk_eg,3132,-15.2,,7.1,15.2,,reported,u_config.rate_value_q[13]$_DFFE_PP_/CLK to u_egress.rate_q[12][13]$_SDFFE_PP0P_/CLK
func,typical,crossing_scan,clk_core,clk_eg,10,-12.8,,1.7,12.8,,reported,u_config.rate_q[172]$_SDFFE_PP0P_/CLK to u_egress.accumulator_q[4][13]$_SDFFE_PP0P_/CLK
func,typical,crossing_registers,clk_core,clk_eg,3142,-15.2,,7.1,15.2,80.0,pass,u_config.rate_value_q[13]$_DFFE_PP_/CLK to u_egress.rate_q[12][13]$_SDFFE_PP0P_/CLK
func,typical,crossing_data,clk_eg,clk_core,976,-10.2,,12.0,12.0,,reported,u_egress.underruns_q[1]$_SDFFE_PP0P_/CLK to u_config.reply_fifo_q[2][17]$_DFFE_PP_/CLK
func,typical,crossing_scan,clk_eg,clk_core,12,-3.5,,8.8,8.8,,reported,u_egress.capture_q[14]$_DFFE_PP_/CLK to u_config.reply_fifo_q[0][16]$_DFFE_PP_/CLK
func,typical,crossing_registers,clk_eg,clk_core,988,-10.2,,12.0,12.0,80.0,pass,u_egress.underruns_q[1]$_SDFFE_PP0P_/CLK to u_config.reply_fifo_q[2][17]$_DFFE_PP_/CLK
func,typical,crossing_data,clk_pkt,clk_eg,13988,-3.2,,22.5,22.5,,reported,u_staging.full_q[10][0]$_DFFE_PP_/CLK to u_egress.unsent_q[15][1]$_SDFFE_PP0P_/CLK
func,typical,crossing_scan,clk_pkt,clk_eg,4,0.5,,9.7,9.7,,reported,u_staging.full_q[15][0]$_DFFE_PP_/CLK to u_egress.owed_q[13][0]$_SDFFE_PP0P_/CLK
func,typical,crossing_registers,clk_pkt,clk_eg,13992,-3.2,,22.5,22.5,80.0,pass,u_staging.full_q[10][0]$_DFFE_PP_/CLK to u_egress.unsent_q[15][1]$_SDFFE_PP0P_/CLK
func,typical,crossing_data,clk_eg,clk_pkt,86792,-18.8,,3.5,18.8,,reported,u_egress.owed_q[5][0]$_SDFFE_PP0P_/CLK to u_staging.g_sram[0].u_ram.u_macro/clk
func,typical,crossing_scan,clk_eg,clk_pkt,2,-4.5,,-3.2,4.5,,reported,u_egress.capture_q[91]$_DFFE_PP_/CLK to u_pcr.pcr_ext_q[7]$_DFF_P_/CLK
func,typical,crossing_gate,clk_eg,clk_pkt,256,-52.7,,-46.4,52.7,80.0,pass,u_egress.owed_q[5][0]$_SDFFE_PP0P_/CLK to u_staging.g_sram[1].u_ram.u_gate.u_icg/CLK
func,typical,crossing_registers,clk_eg,clk_pkt,86794,-18.8,,3.5,18.8,80.0,pass,u_egress.owed_q[5][0]$_SDFFE_PP0P_/CLK to u_staging.g_sram[0].u_ram.u_macro/clk
func,fast,insertion,clk_core,,16469,120.8,151.5,173.5,173.5,350.0,pass,u_ingress.spill_q[120]$_DFF_P_/CLK
func,fast,skew,clk_core,,16469,120.8,151.5,173.5,52.7,80.0,pass,u_scheduler.u_context.u_macro/clk to u_ingress.spill_q[120]$_DFF_P_/CLK
func,fast,insertion,clk_eg,,1624,144.0,148.1,154.9,154.9,420.0,pass,u_rst_eg.u_sync.sync_q$_DFF_P_/CLK
func,fast,skew,clk_eg,,1624,144.0,148.1,154.9,10.9,80.0,pass,u_egress.unsent_q[15][1]$_SDFFE_PP0P_/CLK to u_rst_eg.u_sync.sync_q$_DFF_P_/CLK
func,fast,insertion,clk_pkt,,2089,130.7,142.3,147.0,147.0,420.0,pass,u_packetizer.u_writer.fifo_q[3][113]$_DFFE_PP_/CLK
func,fast,skew,clk_pkt,,2089,130.7,142.3,147.0,16.2,80.0,pass,u_staging.g_sram[0].u_ram.u_macro/clk to u_packetizer.u_writer.fifo_q[3][113]$_DFFE_PP_/CLK
func,fast,insertion,clk_stc,,133,159.1,160.3,163.3,163.3,,reported,u_rst_stc.rst_q$_DFF_P_/CLK
func,fast,skew,clk_stc,,133,159.1,160.3,163.3,4.2,80.0,pass,u_rst_stc.u_sync.sync_q$_DFF_P_/CLK to u_rst_stc.rst_q$_DFF_P_/CLK
func,fast,sram_offset,clk_core,,9,120.8,149.6,162.0,30.7,80.0,pass,u_scheduler.u_context.u_macro/clk
func,fast,sram_offset,clk_pkt,,4,130.7,132.0,133.4,11.6,80.0,pass,u_staging.g_sram[0].u_ram.u_macro/clk
func,fast,crossing_data,clk_core,clk_pkt,1780,-30.9,,5.0,30.9,,reported,u_ring.gen_ram[4].u_ram.u_macro/clk to u_packetizer.capture_q[80]$_DFF_P_/CLK
func,fast,crossing_scan,clk_core,clk_pkt,27,-25.5,,2.3,25.5,,reported,u_scheduler.u_job_queue.g_entry[13].entry[38]$_DFF_P_/CLK to u_packetizer.ring_rd_addr_q[0]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_core,clk_pkt,1807,-30.9,,5.0,30.9,80.0,pass,u_ring.gen_ram[4].u_ram.u_macro/clk to u_packetizer.capture_q[80]$_DFF_P_/CLK
func,fast,crossing_data,clk_pkt,clk_core,740,2.7,,31.0,31.0,,reported,u_packetizer.job_accept_q$_SDFF_PP0_/CLK to u_scheduler.u_job_queue.offer_q[0]$_SDFFE_PP0P_/CLK
func,fast,crossing_scan,clk_pkt,clk_core,25,-1.8,,23.8,23.8,,reported,u_pcr.pcr_base_q[20]$_DFF_P_/CLK to u_scheduler.mb_rate_q[2]$_DFFE_PP_/CLK
func,fast,crossing_gate,clk_pkt,clk_core,40,-33.7,,-0.3,33.7,80.0,pass,u_packetizer.ring_rd_valid_q$_DFF_P_/CLK to u_ingress.u_out_gate.u_icg/CLK
func,fast,crossing_registers,clk_pkt,clk_core,765,-1.8,,31.0,31.0,80.0,pass,u_packetizer.ring_rd_addr_q[0]$_DFFE_PP_/CLK to u_ring.gen_ram[4].u_ram.u_macro/clk
func,fast,crossing_data,clk_core,clk_eg,3132,-15.2,,6.4,15.2,,reported,u_config.rate_value_q[13]$_DFFE_PP_/CLK to u_egress.rate_q[12][13]$_SDFFE_PP0P_/CLK
func,fast,crossing_scan,clk_core,clk_eg,10,-12.7,,2.2,12.7,,reported,u_config.rate_q[172]$_SDFFE_PP0P_/CLK to u_egress.accumulator_q[4][13]$_SDFFE_PP0P_/CLK
func,fast,crossing_registers,clk_core,clk_eg,3142,-15.2,,6.4,15.2,80.0,pass,u_config.rate_value_q[13]$_DFFE_PP_/CLK to u_egress.rate_q[12][13]$_SDFFE_PP0P_/CLK
func,fast,crossing_data,clk_eg,clk_core,976,-10.7,,11.8,11.8,,reported,u_egress.underruns_q[1]$_SDFFE_PP0P_/CLK to u_config.reply_fifo_q[2][17]$_DFFE_PP_/CLK
func,fast,crossing_scan,clk_eg,clk_core,12,-3.2,,8.1,8.1,,reported,u_egress.capture_q[14]$_DFFE_PP_/CLK to u_config.reply_fifo_q[0][16]$_DFFE_PP_/CLK
func,fast,crossing_registers,clk_eg,clk_core,988,-10.7,,11.8,11.8,80.0,pass,u_egress.underruns_q[1]$_SDFFE_PP0P_/CLK to u_config.reply_fifo_q[2][17]$_DFFE_PP_/CLK
func,fast,crossing_data,clk_pkt,clk_eg,13988,-2.5,,22.9,22.9,,reported,u_staging.full_q[10][0]$_DFFE_PP_/CLK to u_egress.unsent_q[15][1]$_SDFFE_PP0P_/CLK
func,fast,crossing_scan,clk_pkt,clk_eg,4,1.2,,10.5,10.5,,reported,u_staging.full_q[15][0]$_DFFE_PP_/CLK to u_egress.owed_q[13][0]$_SDFFE_PP0P_/CLK
func,fast,crossing_registers,clk_pkt,clk_eg,13992,-2.5,,22.9,22.9,80.0,pass,u_staging.full_q[10][0]$_DFFE_PP_/CLK to u_egress.unsent_q[15][1]$_SDFFE_PP0P_/CLK
func,fast,crossing_data,clk_eg,clk_pkt,86792,-19.2,,2.4,19.2,,reported,u_egress.owed_q[5][0]$_SDFFE_PP0P_/CLK to u_staging.g_sram[0].u_ram.u_macro/clk
func,fast,crossing_scan,clk_eg,clk_pkt,2,-4.6,,-3.5,4.6,,reported,u_egress.capture_q[91]$_DFFE_PP_/CLK to u_pcr.pcr_ext_q[7]$_DFF_P_/CLK
func,fast,crossing_gate,clk_eg,clk_pkt,256,-45.4,,-39.7,45.4,80.0,pass,u_egress.owed_q[5][0]$_SDFFE_PP0P_/CLK to u_staging.g_sram[1].u_ram.u_gate.u_icg/CLK
func,fast,crossing_registers,clk_eg,clk_pkt,86794,-19.2,,2.4,19.2,80.0,pass,u_egress.owed_q[5][0]$_SDFFE_PP0P_/CLK to u_staging.g_sram[0].u_ram.u_macro/clk
shift,slow,insertion,clk_core,,20315,191.5,233.1,267.2,267.2,350.0,pass,u_ingress.spill_q[120]$_DFF_P_/CLK
shift,slow,skew,clk_core,,20315,191.5,233.1,267.2,75.7,80.0,pass,u_scheduler.u_context.u_macro/clk to u_ingress.spill_q[120]$_DFF_P_/CLK
shift,slow,sram_offset,clk_core,,13,191.5,221.4,255.1,41.6,80.0,pass,u_scheduler.u_context.u_macro/clk
shift,typical,insertion,clk_core,,20315,145.4,179.0,206.0,206.0,350.0,pass,u_ingress.spill_q[120]$_DFF_P_/CLK
shift,typical,skew,clk_core,,20315,145.4,179.0,206.0,60.6,80.0,pass,u_scheduler.u_context.u_macro/clk to u_ingress.spill_q[120]$_DFF_P_/CLK
shift,typical,sram_offset,clk_core,,13,145.4,170.9,194.1,33.6,80.0,pass,u_scheduler.u_context.u_macro/clk
shift,fast,insertion,clk_core,,20315,120.8,150.3,173.5,173.5,350.0,pass,u_ingress.spill_q[120]$_DFF_P_/CLK
shift,fast,skew,clk_core,,20315,120.8,150.3,173.5,52.7,80.0,pass,u_scheduler.u_context.u_macro/clk to u_ingress.spill_q[120]$_DFF_P_/CLK
shift,fast,sram_offset,clk_core,,13,120.8,144.2,162.0,29.5,80.0,pass,u_scheduler.u_context.u_macro/clk
