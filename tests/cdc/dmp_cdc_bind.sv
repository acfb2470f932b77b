// Crossing checks of every rate buffer
bind dmp_rbuf dmp_pointer_check u_write_pointer_check (
  .source_clk    (core_clk),
  .source_gray   (wr_gray),
  .dest_clk      (tx_clk),
  .dest_rst_n    (tx_rst_n),
  .dest_flushing (tx_flushing),
  .dest_ack      (tx_ack),
  .seen_gray     (wr_gray_sync),
  .seen_request  (core_request_sync)
);

bind dmp_rbuf dmp_pointer_check u_read_pointer_check (
  .source_clk    (tx_clk),
  .source_gray   (rd_gray),
  .dest_clk      (core_clk),
  .dest_rst_n    (core_rst_local_n),
  .dest_flushing (core_flushing),
  .dest_ack      (core_ack),
  .seen_gray     (rd_gray_sync),
  .seen_request  (tx_request_sync)
);

bind dmp_rbuf dmp_event_check u_event_check (
  .tx_clk           (tx_clk),
  .tx_rst_n         (tx_rst_n),
  .ev_sec           (ev_sec),
  .ev_ded           (ev_ded),
  .ev_underrun      (ev_underrun),
  .ev_idle_inserted (ev_idle_inserted),
  .core_clk         (core_clk),
  .core_rst_n       (core_rst_local_n),
  .hold             (hold),
  .sec_count        (sec_count),
  .ded_count        (ded_count),
  .underrun_count   (underrun_count),
  .inserted_count   (inserted_count)
);

bind dmp_rbuf dmp_word_check u_word_check (
  .core_clk (core_clk),
  .wr_en    (wr_en),
  .wr_addr  (wr_addr),
  .wr_flush (wr_flush),
  .tx_clk   (tx_clk),
  .rd_en    (rd_en),
  .rd_addr  (rd_addr),
  .rd_flush (rd_flush)
);
