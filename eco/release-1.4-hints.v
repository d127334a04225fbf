  wire \eco$transfer ;
  wire \eco$write_transfer ;
  wire \eco$idle ;
  wire \eco$settings_address ;
  wire \eco$dropped ;
  wire \eco$start_write ;
  wire \eco$rows_legal ;
  wire \eco$cols_legal ;
  wire \eco$other_legal ;
  wire \eco$start_accept ;
  wire \eco$write_ignored_next ;
  wire \eco$status_read ;
  wire \eco$cfg_rdata_9_old ;
  wire \eco$cfg_rdata_9_next ;
  wire \u_regs.write_ignored ;
  assign \eco$transfer = \u_cfg_reset.rst_n & cfg_req & ~\u_regs.cfg_ack ;
  assign \eco$write_transfer = \eco$transfer & cfg_write;
  assign \eco$idle = ~\u_regs.start_state [0] & ~\u_regs.start_state [1] & ~(\u_regs.status_valid & \u_regs.status_held [0]);
  assign \eco$settings_address = ~cfg_addr[4] & ~cfg_addr[3] & (cfg_addr[2] ^ cfg_addr[1]);
  assign \eco$dropped = \eco$write_transfer & ~\eco$idle & \eco$settings_address ;
  assign \eco$start_write = \eco$write_transfer & ~cfg_addr[4] & ~cfg_addr[3] & ~cfg_addr[2] & ~cfg_addr[1] & ~cfg_addr[0] & cfg_wdata[0];
  assign \eco$rows_legal = ~\u_regs.job_rows [0] & ~(~\u_regs.job_rows [1] & ~\u_regs.job_rows [2] & ~\u_regs.job_rows [3] & ~\u_regs.job_rows [4] & ~\u_regs.job_rows [5] & ~\u_regs.job_rows [6]) & ~(\u_regs.job_rows [6] & ~(~\u_regs.job_rows [1] & ~\u_regs.job_rows [2] & ~\u_regs.job_rows [3] & ~\u_regs.job_rows [4] & ~\u_regs.job_rows [5]));
  assign \eco$cols_legal = ~\u_regs.job_cols [0] & ~(~\u_regs.job_cols [1] & ~\u_regs.job_cols [2] & ~\u_regs.job_cols [3] & ~\u_regs.job_cols [4] & ~\u_regs.job_cols [5]) & ~(\u_regs.job_cols [5] & ~(~\u_regs.job_cols [1] & ~\u_regs.job_cols [2] & ~\u_regs.job_cols [3] & ~\u_regs.job_cols [4]));
  assign \eco$other_legal = ~\u_regs.job_tolerance [63] & ~(\u_regs.job_tolerance [52] & \u_regs.job_tolerance [53] & \u_regs.job_tolerance [54] & \u_regs.job_tolerance [55] & \u_regs.job_tolerance [56] & \u_regs.job_tolerance [57] & \u_regs.job_tolerance [58] & \u_regs.job_tolerance [59] & \u_regs.job_tolerance [60] & \u_regs.job_tolerance [61] & \u_regs.job_tolerance [62]) & ~(~\u_regs.job_limit [0] & ~\u_regs.job_limit [1] & ~\u_regs.job_limit [2] & ~\u_regs.job_limit [3] & ~\u_regs.job_limit [4] & ~\u_regs.job_limit [5] & ~\u_regs.job_limit [6] & ~\u_regs.job_limit [7]);
  assign \eco$start_accept = \eco$start_write & \eco$idle & \u_regs.status_valid & ~\u_regs.u_core_reset_sync.q & \eco$rows_legal & \eco$cols_legal & \eco$other_legal ;
  assign \eco$write_ignored_next = \u_cfg_reset.rst_n & ~\eco$start_accept & ~(~\eco$dropped & ~\u_regs.write_ignored );
  \$dff  #(.CLK_POLARITY(1'h1),.WIDTH(32'd1)) eco_write_ignored (.CLK(cfg_clk),.D(\eco$write_ignored_next ),.Q(\u_regs.write_ignored ));
  assign \eco$status_read = \eco$transfer & ~cfg_write & ~cfg_addr[4] & ~cfg_addr[3] & ~cfg_addr[2] & ~cfg_addr[1] & cfg_addr[0];
  assign \eco$cfg_rdata_9_next = ~(~\eco$cfg_rdata_9_old & ~(\eco$status_read & \u_regs.write_ignored ));
