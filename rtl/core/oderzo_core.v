// Core inside the pad ring: the acquisition datapath around fft_engine, the
// SPI slave and register file, the sequencer, reset synchronizers and the
// test clock multiplexers.
module oderzo_core #(
  parameter FFT_W = 13
) (
  input        core_clk,
  input        fe_clk,
  input        sclk,
  input        rst_n,
  input        test_mode,
  input        scan_en,
  input  [3:0] scan_in,
  output [3:0] scan_out,
  input  [1:0] fe_i,
  input  [1:0] fe_q,
  output       fe_en,
  input        capture,
  input        cs_n,
  input        mosi,
  output       miso,
  output       irq_n
);

  // Chains are stitched by the flow after placement.
  assign scan_out = 4'd0;

  // test clocks: fe_clk and sclk registers run on core_clk in test mode
  wire fe_clk_int;
  wire sclk_int;

  clock_mux u_fe_clk_mux (
    .clk0    (fe_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (fe_clk_int)
  );

  clock_mux u_sclk_mux (
    .clk0    (sclk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (sclk_int)
  );

  // resets
  wire core_rst_n;
  wire fe_rst_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_fe_reset (
    .clk       (fe_clk_int),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (fe_rst_n)
  );

  // CAPTURE pin
  wire capture_sync;

  sync2 u_capture_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (capture),
    .q     (capture_sync)
  );

  // host side
  wire        host_req;
  wire        host_write;
  wire [11:0] host_addr;
  wire [31:0] host_wdata;
  wire        host_rvalid;
  wire [31:0] host_rdata;

  spi_slave u_spi (
    .sclk        (sclk_int),
    .cs_n        (cs_n),
    .mosi        (mosi),
    .miso        (miso),
    .spi_rst_n   (rst_n),
    .test_mode   (test_mode),
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .host_req    (host_req),
    .host_write  (host_write),
    .host_addr   (host_addr),
    .host_wdata  (host_wdata),
    .host_rvalid (host_rvalid),
    .host_rdata  (host_rdata)
  );

  wire [1:0]  cfg_cap_ms_m1;
  wire [1:0]  cfg_coh_ms_m1;
  wire [2:0]  cfg_nbins_m1;
  wire [10:0] cfg_scale_fwd;
  wire [10:0] cfg_scale_inv;
  wire [10:0] cfg_scale_code;
  wire        start_cmd;
  wire        capture_cmd;
  wire        soft_reset_cmd;
  wire        abort_cmd;
  wire [7:0]  sat_enable;
  wire        assist_rd_en;
  wire [5:0]  assist_rd_addr;
  wire        assist_rd_ready;
  wire [31:0] assist_rd_data;

  wire        busy;
  wire        cap_busy_status;
  wire        cap_valid;
  wire        start_pending;
  wire        cap_refused_event;
  wire        start_refused_event;
  wire        search_done_event;
  wire        sat_done_event;
  wire [19:0] bin_cycles;
  wire [19:0] code_cycles;
  wire        soft_clear;
  wire        datapath_clear;

  wire        tw_write;
  wire        tw_read;
  wire [7:0]  tw_addr;
  wire [31:0] tw_wdata;
  wire        tw_rvalid;
  wire [31:0] tw_rdata;
  wire [5:0]  result_rd_addr;
  wire [31:0] result_rd_data;
  wire        host_cap_rd_en;
  wire [10:0] host_cap_rd_addr;
  wire        host_cap_rd_valid;
  wire [31:0] host_cap_rd_data;

  // datapath status
  wire        fe_ready;
  wire        cap_busy;
  wire        cap_done;
  wire        fft_busy;
  wire        fft_done;
  wire        fft_ovf;
  wire        coh_sat;
  wire        code_sat;

  reg_file u_regs (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .clear               (soft_clear),
    .scan_en             (scan_en),
    .host_req            (host_req),
    .host_write          (host_write),
    .host_addr           (host_addr),
    .host_wdata          (host_wdata),
    .host_rvalid         (host_rvalid),
    .host_rdata          (host_rdata),
    .cap_ms_m1           (cfg_cap_ms_m1),
    .coh_ms_m1           (cfg_coh_ms_m1),
    .nbins_m1            (cfg_nbins_m1),
    .scale_fwd           (cfg_scale_fwd),
    .scale_inv           (cfg_scale_inv),
    .scale_code          (cfg_scale_code),
    .fe_en               (fe_en),
    .irq_n               (irq_n),
    .start_cmd           (start_cmd),
    .capture_cmd         (capture_cmd),
    .soft_reset_cmd      (soft_reset_cmd),
    .abort_cmd           (abort_cmd),
    .busy                (busy),
    .cap_busy            (cap_busy_status),
    .cap_valid           (cap_valid),
    .start_pending       (start_pending),
    .fe_ready            (fe_ready),
    .fft_busy            (fft_busy),
    .datapath_clear      (datapath_clear),
    .cap_refused_event   (cap_refused_event),
    .start_refused_event (start_refused_event),
    .fft_ovf_event       (fft_ovf),
    .coh_sat_event       (coh_sat),
    .code_sat_event      (code_sat),
    .search_done_event   (search_done_event),
    .cap_done_event      (cap_done),
    .sat_done_event      (sat_done_event),
    .bin_cycles          (bin_cycles),
    .code_cycles         (code_cycles),
    .sat_enable          (sat_enable),
    .assist_rd_en        (assist_rd_en),
    .assist_rd_addr      (assist_rd_addr),
    .assist_rd_ready     (assist_rd_ready),
    .assist_rd_data      (assist_rd_data),
    .tw_write            (tw_write),
    .tw_read             (tw_read),
    .tw_addr             (tw_addr),
    .tw_wdata            (tw_wdata),
    .tw_rvalid           (tw_rvalid),
    .tw_rdata            (tw_rdata),
    .result_rd_addr      (result_rd_addr),
    .result_rd_data      (result_rd_data),
    .cap_rd_en           (host_cap_rd_en),
    .cap_rd_addr         (host_cap_rd_addr),
    .cap_rd_valid        (host_cap_rd_valid),
    .cap_rd_data         (host_cap_rd_data)
  );

  // sequencer
  wire        cap_start;
  wire [1:0]  cap_length_m1;
  wire        cap_abort;
  wire        fft_start;
  wire        fft_inverse;
  wire        fft_stream;
  wire [10:0] fft_scale;
  wire        fft_ovf_clear;
  wire        rs_start;
  wire        rs_first_ms;
  wire [24:0] rs_step;
  wire [13:0] rs_start_pos;
  wire [31:0] rs_freq0;
  wire [31:0] rs_rate;
  wire        rs_done;
  wire        rs_cap_rd_en;
  wire        code_start;
  wire [4:0]  code_prn;
  wire        code_store_en;
  wire        code_done;
  wire        code_store_done;
  wire [1:0]  prod_mode;
  wire        prod_start;
  wire        prod_stream_en;
  wire        prod_done;
  wire        search_begin;
  wire        search_en;
  wire        search_done;
  wire        result_clear_valid;
  wire        result_bin_end;
  wire [2:0]  result_sat;
  wire [2:0]  result_bin;
  wire        result_first_bin;
  wire        result_last_bin;
  wire [2:0]  result_flags;
  wire [3:0]  result_bins_searched;

  wire [1:0]         code_ld_en;
  wire [10:0]        code_ld_addr0;
  wire [10:0]        code_ld_addr1;
  wire [2*FFT_W-1:0] code_ld_data0;
  wire [2*FFT_W-1:0] code_ld_data1;

  sequencer u_sequencer (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .start_cmd            (start_cmd),
    .capture_cmd          (capture_cmd),
    .capture_pin          (capture_sync),
    .soft_reset_cmd       (soft_reset_cmd),
    .abort_cmd            (abort_cmd),
    .cap_ms_m1            (cfg_cap_ms_m1),
    .coh_ms_m1            (cfg_coh_ms_m1),
    .nbins_m1             (cfg_nbins_m1),
    .scale_fwd            (cfg_scale_fwd),
    .scale_inv            (cfg_scale_inv),
    .scale_code           (cfg_scale_code),
    .sat_enable           (sat_enable),
    .assist_rd_en         (assist_rd_en),
    .assist_rd_addr       (assist_rd_addr),
    .assist_rd_ready      (assist_rd_ready),
    .assist_rd_data       (assist_rd_data),
    .busy                 (busy),
    .cap_busy_status      (cap_busy_status),
    .cap_valid            (cap_valid),
    .start_pending        (start_pending),
    .cap_refused_event    (cap_refused_event),
    .start_refused_event  (start_refused_event),
    .search_done_event    (search_done_event),
    .bin_cycles           (bin_cycles),
    .code_cycles          (code_cycles),
    .soft_clear           (soft_clear),
    .datapath_clear       (datapath_clear),
    .fe_ready             (fe_ready),
    .cap_busy             (cap_busy),
    .cap_done             (cap_done),
    .cap_start            (cap_start),
    .cap_length_m1        (cap_length_m1),
    .cap_abort            (cap_abort),
    .fft_start            (fft_start),
    .fft_inverse          (fft_inverse),
    .fft_stream           (fft_stream),
    .fft_scale            (fft_scale),
    .fft_ovf_clear        (fft_ovf_clear),
    .fft_busy             (fft_busy),
    .fft_done             (fft_done),
    .fft_ovf              (fft_ovf),
    .rs_start             (rs_start),
    .rs_first_ms          (rs_first_ms),
    .rs_step              (rs_step),
    .rs_start_pos         (rs_start_pos),
    .rs_freq0             (rs_freq0),
    .rs_rate              (rs_rate),
    .rs_done              (rs_done),
    .rs_cap_rd_en         (rs_cap_rd_en),
    .code_start           (code_start),
    .code_prn             (code_prn),
    .code_store_en        (code_store_en),
    .code_done            (code_done),
    .code_store_done      (code_store_done),
    .code_ld_active       (|code_ld_en),
    .code_sat             (code_sat),
    .prod_mode            (prod_mode),
    .prod_start           (prod_start),
    .prod_stream_en       (prod_stream_en),
    .prod_done            (prod_done),
    .coh_sat              (coh_sat),
    .search_begin         (search_begin),
    .search_en            (search_en),
    .search_done          (search_done),
    .result_clear_valid   (result_clear_valid),
    .result_bin_end       (result_bin_end),
    .result_sat           (result_sat),
    .result_bin           (result_bin),
    .result_first_bin     (result_first_bin),
    .result_last_bin      (result_last_bin),
    .result_flags         (result_flags),
    .result_bins_searched (result_bins_searched)
  );

  // capture
  wire [10:0] rs_cap_rd_addr;
  wire [31:0] rs_cap_rd_data;

  capture u_capture (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .clear         (soft_clear),
    .fe_clk        (fe_clk_int),
    .fe_rst_n      (fe_rst_n),
    .fe_i          (fe_i),
    .fe_q          (fe_q),
    .fe_ready      (fe_ready),
    .cap_start     (cap_start),
    .cap_ms_m1     (cap_length_m1),
    .cap_abort     (cap_abort),
    .cap_busy      (cap_busy),
    .cap_done      (cap_done),
    .rs_rd_en      (rs_cap_rd_en),
    .rs_rd_addr    (rs_cap_rd_addr),
    .rs_rd_data    (rs_cap_rd_data),
    .host_rd_en    (host_cap_rd_en),
    .host_rd_addr  (host_cap_rd_addr),
    .host_rd_valid (host_cap_rd_valid),
    .host_rd_data  (host_cap_rd_data)
  );

  // resampler
  wire [1:0]         rs_ld_en;
  wire [10:0]        rs_ld_addr0;
  wire [10:0]        rs_ld_addr1;
  wire [2*FFT_W-1:0] rs_ld_data0;
  wire [2*FFT_W-1:0] rs_ld_data1;

  resampler #(.FFT_W(FFT_W)) u_resampler (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .clear       (datapath_clear),
    .start       (rs_start),
    .first_ms    (rs_first_ms),
    .step        (rs_step),
    .start_pos   (rs_start_pos),
    .freq0       (rs_freq0),
    .rate        (rs_rate),
    .busy        (),
    .done        (rs_done),
    .cap_rd_en   (rs_cap_rd_en),
    .cap_rd_addr (rs_cap_rd_addr),
    .cap_rd_data (rs_cap_rd_data),
    .ld_en       (rs_ld_en),
    .ld_addr0    (rs_ld_addr0),
    .ld_addr1    (rs_ld_addr1),
    .ld_data0    (rs_ld_data0),
    .ld_data1    (rs_ld_data1)
  );

  // fft_engine last-stage stream, to every consumer
  wire               fo_valid;
  wire [9:0]         fo_index;
  wire [2*FFT_W-1:0] fo_data0;
  wire [2*FFT_W-1:0] fo_data1;

  // code unit
  wire        code_rd_en;
  wire [9:0]  code_rd_addr;
  wire [15:0] code_rd_data0;
  wire [15:0] code_rd_data1;

  code_unit #(.FFT_W(FFT_W)) u_code (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .clear         (datapath_clear),
    .start         (code_start),
    .prn           (code_prn),
    .busy          (),
    .done          (code_done),
    .ld_en         (code_ld_en),
    .ld_addr0      (code_ld_addr0),
    .ld_addr1      (code_ld_addr1),
    .ld_data0      (code_ld_data0),
    .ld_data1      (code_ld_data1),
    .store_en      (code_store_en),
    .fo_valid      (fo_valid),
    .fo_index      (fo_index),
    .fo_data0      (fo_data0),
    .fo_data1      (fo_data1),
    .store_done    (code_store_done),
    .code_sat      (code_sat),
    .code_rd_en    (code_rd_en),
    .code_rd_addr  (code_rd_addr),
    .code_rd_data0 (code_rd_data0),
    .code_rd_data1 (code_rd_data1)
  );

  // product unit
  wire [1:0]         prod_rd_en;
  wire [10:0]        prod_rd_addr0;
  wire [10:0]        prod_rd_addr1;
  wire [1:0]         fft_rd_valid;
  wire [2*FFT_W-1:0] fft_rd_data0;
  wire [2*FFT_W-1:0] fft_rd_data1;
  wire [1:0]         prod_ld_en;
  wire [10:0]        prod_ld_addr0;
  wire [10:0]        prod_ld_addr1;
  wire [2*FFT_W-1:0] prod_ld_data0;
  wire [2*FFT_W-1:0] prod_ld_data1;

  product_unit #(.FFT_W(FFT_W)) u_product (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .clear         (datapath_clear),
    .mode          (prod_mode),
    .start         (prod_start),
    .busy          (),
    .done          (prod_done),
    .stream_en     (prod_stream_en),
    .fo_valid      (fo_valid),
    .fo_index      (fo_index),
    .fo_data0      (fo_data0),
    .fo_data1      (fo_data1),
    .rd_en         (prod_rd_en),
    .rd_addr0      (prod_rd_addr0),
    .rd_addr1      (prod_rd_addr1),
    .rd_valid      (fft_rd_valid),
    .rd_data0      (fft_rd_data0),
    .rd_data1      (fft_rd_data1),
    .ld_en         (prod_ld_en),
    .ld_addr0      (prod_ld_addr0),
    .ld_addr1      (prod_ld_addr1),
    .ld_data0      (prod_ld_data0),
    .ld_data1      (prod_ld_data1),
    .code_rd_en    (code_rd_en),
    .code_rd_addr  (code_rd_addr),
    .code_rd_data0 (code_rd_data0),
    .code_rd_data1 (code_rd_data1),
    .coh_sat       (coh_sat)
  );

  // peak search
  wire [10:0] peak_index;
  wire [31:0] peak_power;
  wire [10:0] second_index;
  wire [31:0] second_power;
  wire [31:0] noise;

  peak_search #(.FFT_W(FFT_W)) u_search (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .clear        (datapath_clear),
    .begin_bin    (search_begin),
    .search_en    (search_en),
    .fo_valid     (fo_valid),
    .fo_index     (fo_index),
    .fo_data0     (fo_data0),
    .fo_data1     (fo_data1),
    .done         (search_done),
    .peak_index   (peak_index),
    .peak_power   (peak_power),
    .second_index (second_index),
    .second_power (second_power),
    .noise        (noise)
  );

  // Results survive the soft reset, so the file gets no clear.
  result_file #(.FFT_W(FFT_W)) u_results (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .clear         (1'b0),
    .clear_valid   (result_clear_valid),
    .bin_end       (result_bin_end),
    .sat           (result_sat),
    .bin           (result_bin),
    .first_bin     (result_first_bin),
    .last_bin      (result_last_bin),
    .flags         (result_flags),
    .bins_searched (result_bins_searched),
    .peak_index    (peak_index),
    .peak_power    (peak_power),
    .second_index  (second_index),
    .second_power  (second_power),
    .noise         (noise),
    .rd_addr       (result_rd_addr),
    .rd_data       (result_rd_data)
  );

  // The result file sets a satellite's valid bit on its last bin's end, with
  // or without a store.
  assign sat_done_event = result_bin_end & result_last_bin;

  // load port: one source at a time, each gated by its own enables
  wire [1:0]         ld_en = rs_ld_en | code_ld_en | prod_ld_en;
  wire [10:0]        ld_addr0 = ({11{rs_ld_en[0]}} & rs_ld_addr0)
                              | ({11{code_ld_en[0]}} & code_ld_addr0)
                              | ({11{prod_ld_en[0]}} & prod_ld_addr0);
  wire [10:0]        ld_addr1 = ({11{rs_ld_en[1]}} & rs_ld_addr1)
                              | ({11{code_ld_en[1]}} & code_ld_addr1)
                              | ({11{prod_ld_en[1]}} & prod_ld_addr1);
  wire [2*FFT_W-1:0] ld_data0 = ({2*FFT_W{rs_ld_en[0]}} & rs_ld_data0)
                              | ({2*FFT_W{code_ld_en[0]}} & code_ld_data0)
                              | ({2*FFT_W{prod_ld_en[0]}} & prod_ld_data0);
  wire [2*FFT_W-1:0] ld_data1 = ({2*FFT_W{rs_ld_en[1]}} & rs_ld_data1)
                              | ({2*FFT_W{code_ld_en[1]}} & code_ld_data1)
                              | ({2*FFT_W{prod_ld_en[1]}} & prod_ld_data1);

  // FFT partition
  fft_engine #(.FFT_W(FFT_W)) u_fft (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (),
    .fft_clear     (datapath_clear),
    .fft_start     (fft_start),
    .fft_inverse   (fft_inverse),
    .fft_stream    (fft_stream),
    .fft_scale     (fft_scale),
    .fft_busy      (fft_busy),
    .fft_done      (fft_done),
    .fft_ovf       (fft_ovf),
    .fft_ovf_clear (fft_ovf_clear),
    .ld_en         (ld_en),
    .ld_addr0      (ld_addr0),
    .ld_addr1      (ld_addr1),
    .ld_data0      (ld_data0),
    .ld_data1      (ld_data1),
    .rd_en         (prod_rd_en),
    .rd_addr0      (prod_rd_addr0),
    .rd_addr1      (prod_rd_addr1),
    .rd_valid      (fft_rd_valid),
    .rd_data0      (fft_rd_data0),
    .rd_data1      (fft_rd_data1),
    .fo_valid      (fo_valid),
    .fo_index      (fo_index),
    .fo_data0      (fo_data0),
    .fo_data1      (fo_data1),
    .tw_write      (tw_write),
    .tw_read       (tw_read),
    .tw_addr       (tw_addr),
    .tw_wdata      (tw_wdata),
    .tw_rvalid     (tw_rvalid),
    .tw_rdata      (tw_rdata)
  );

endmodule
