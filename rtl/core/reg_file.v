// Host register map and memory windows. A host request arrives as a one-cycle
// pulse with its address and data held until the next request. Writes take
// effect at the end of that cycle. Every read answers exactly five cycles later
// (host_rvalid), whatever region it hits, so the SPI handshake never waits on a
// unit that is cleared or refuses the access. The sequencer reads the
// assistance words through the same multiplexer when no host read needs it.
module reg_file (
  input             clk,
  input             rst_n,
  input             clear,
  input             scan_en,

  // host requests
  input             host_req,
  input             host_write,
  input      [11:0] host_addr,
  input      [31:0] host_wdata,
  output reg        host_rvalid,
  output reg [31:0] host_rdata,

  // configuration and commands
  output reg [1:0]  cap_ms_m1,
  output reg [1:0]  coh_ms_m1,
  output reg [2:0]  nbins_m1,
  output reg [10:0] scale_fwd,
  output reg [10:0] scale_inv,
  output reg [10:0] scale_code,
  output reg        fe_en,
  output            irq_n,
  output reg        start_cmd,
  output reg        capture_cmd,
  output reg        soft_reset_cmd,
  output reg        abort_cmd,

  // status and events
  input             busy,
  input             cap_busy,
  input             cap_valid,
  input             start_pending,
  input             fe_ready,
  input             fft_busy,
  input             datapath_clear,
  input             cap_refused_event,
  input             start_refused_event,
  input             fft_ovf_event,
  input             coh_sat_event,
  input             code_sat_event,
  input             search_done_event,
  input             cap_done_event,
  input             sat_done_event,
  input      [19:0] bin_cycles,
  input      [19:0] code_cycles,

  // assistance for the sequencer
  output     [7:0]  sat_enable,
  input             assist_rd_en,
  input      [5:0]  assist_rd_addr,
  output            assist_rd_ready,
  output     [31:0] assist_rd_data,

  // twiddle window (fft_engine tw_ port)
  output reg        tw_write,
  output reg        tw_read,
  output     [7:0]  tw_addr,
  output     [31:0] tw_wdata,
  input             tw_rvalid,
  input      [31:0] tw_rdata,

  // result window
  output     [5:0]  result_rd_addr,
  input      [31:0] result_rd_data,

  // capture window
  output reg        cap_rd_en,
  output     [10:0] cap_rd_addr,
  input             cap_rd_valid,
  input      [31:0] cap_rd_data
);

  localparam [31:0] CHIP_ID = 32'h0DE2_0001;

  localparam SOURCE_LOCAL  = 2'd0;
  localparam SOURCE_RESULT = 2'd1;
  localparam SOURCE_TWID   = 2'd2;
  localparam SOURCE_CAP    = 2'd3;

  // address decode
  wire in_regs   = (host_addr[11:4] == 8'h00);
  wire in_twid   = (host_addr[11:8] == 4'h1);
  wire in_assist = (host_addr[11:6] == 6'b0010_00);
  wire in_result = (host_addr[11:6] == 6'b0010_01);
  wire in_cap    = host_addr[11];

  wire host_read = host_req & ~host_write;
  wire host_wr   = host_req & host_write;
  wire reg_wr    = host_wr & in_regs;

  // window refusal
  wire twid_blocked = busy | fft_busy | datapath_clear | clear;
  wire cap_blocked  = busy | cap_busy | clear;
  wire twid_refused = host_req & in_twid & twid_blocked;
  wire cap_refused  = host_req & in_cap & cap_blocked;
  wire window_refused_event = twid_refused | cap_refused;

  // windows
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tw_write <= 1'b0;
      tw_read <= 1'b0;
      cap_rd_en <= 1'b0;
    end else begin
      tw_write <= host_wr & in_twid & ~twid_blocked;
      tw_read <= host_read & in_twid & ~twid_blocked;
      cap_rd_en <= host_read & in_cap & ~cap_blocked;
    end
  end

  // Address and data stay in the SPI side's registers until the next request,
  // so the windows take them from there.
  assign tw_addr = host_addr[7:0];
  assign tw_wdata = host_wdata;
  assign cap_rd_addr = host_addr[10:0];
  assign result_rd_addr = host_addr[5:0];

  // Configuration registers, clocked only by register writes. This gate and
  // the one of host_rdata stay open while rst_n is low, so that a reset that is
  // already low at power-up, with no falling edge, still clears their banks at
  // a clock edge.
  reg  [3:0] irq_enable;
  wire       config_load = reg_wr | ~rst_n;
  wire       config_clk;

  clock_gate u_gate_config (.clk(clk), .enable(config_load), .test_enable(scan_en), .gated_clk(config_clk));

  always @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_ms_m1 <= 2'd3;
      coh_ms_m1 <= 2'd3;
      nbins_m1 <= 3'd4;
      scale_fwd <= 11'h000;
      scale_inv <= 11'h7E0;
      scale_code <= 11'h007;
      fe_en <= 1'b0;
      irq_enable <= 4'd0;
    end else begin
      case (host_addr[3:0])
        4'h1: begin
          cap_ms_m1 <= host_wdata[1:0];
          coh_ms_m1 <= host_wdata[3:2];
          nbins_m1 <= host_wdata[6:4];
        end
        4'h4: irq_enable <= host_wdata[3:0];
        4'h6: scale_fwd <= host_wdata[10:0];
        4'h7: scale_inv <= host_wdata[10:0];
        4'h8: scale_code <= host_wdata[10:0];
        4'h9: fe_en <= host_wdata[0];
        default: ;
      endcase
    end
  end

  // CONTROL: soft reset wins over abort, abort over start and capture. A
  // capture written with the soft reset goes on to the sequencer, which
  // refuses it as it does any request during the soft reset.
  wire control_wr = reg_wr & (host_addr[3:0] == 4'h2);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_cmd <= 1'b0;
      capture_cmd <= 1'b0;
      soft_reset_cmd <= 1'b0;
      abort_cmd <= 1'b0;
    end else begin
      soft_reset_cmd <= control_wr & host_wdata[2];
      abort_cmd <= control_wr & host_wdata[3] & ~host_wdata[2];
      start_cmd <= control_wr & host_wdata[0] & ~host_wdata[2] & ~host_wdata[3];
      capture_cmd <= control_wr & host_wdata[1] & (host_wdata[2] | ~host_wdata[3]);
    end
  end

  // sticky STATUS flags and IRQ_STATUS; a new event wins over a clearing write
  wire status_wr = reg_wr & (host_addr[3:0] == 4'h3);
  wire irq_status_wr = reg_wr & (host_addr[3:0] == 4'h5);

  reg  [5:0] sticky;
  wire [5:0] sticky_event = {window_refused_event, code_sat_event, coh_sat_event,
                             fft_ovf_event, start_refused_event, cap_refused_event};
  wire [5:0] sticky_clear = status_wr ? host_wdata[13:8] : 6'd0;

  reg  [3:0] irq_status;
  reg        irq_active;
  wire error_event = cap_refused_event | start_refused_event | window_refused_event;
  wire [3:0] irq_event = {sat_done_event, error_event, cap_done_event, search_done_event};
  wire [3:0] irq_clear = irq_status_wr ? host_wdata[3:0] : 4'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 6'd0;
      irq_status <= 4'd0;
    end else if (clear) begin
      sticky <= 6'd0;
      irq_status <= 4'd0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_event;
      irq_status <= (irq_status & ~irq_clear) | irq_event;
    end
  end

  // IRQ_N comes straight from a flop
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      irq_active <= 1'b0;
    else
      irq_active <= |(irq_status & irq_enable);
  end

  assign irq_n = ~irq_active;

  // assistance words, one clock gate per word
  wire host_assist_wr = host_wr & in_assist;
  wire [2:0] assist_sat = host_addr[5:3];
  wire [2:0] assist_word = host_addr[2:0];

  wire        w0_enable [0:7];
  wire [4:0]  w0_prn    [0:7];
  wire [24:0] w1_step   [0:7];
  wire [31:0] w2_f0     [0:7];
  wire [31:0] w3_df     [0:7];
  wire [31:0] w4_rate   [0:7];
  wire [13:0] w5_start  [0:7];

  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_sat
      wire sat_wr = host_assist_wr & (assist_sat == s);
      wire [5:0] word_clk;
      reg        enable;
      reg [4:0]  prn;
      reg [24:0] step;
      reg [31:0] f0;
      reg [31:0] df;
      reg [31:0] rate;
      reg [13:0] start;

      clock_gate u_gate_w0 (.clk(clk), .enable(sat_wr & (assist_word == 3'd0)), .test_enable(scan_en), .gated_clk(word_clk[0]));
      clock_gate u_gate_w1 (.clk(clk), .enable(sat_wr & (assist_word == 3'd1)), .test_enable(scan_en), .gated_clk(word_clk[1]));
      clock_gate u_gate_w2 (.clk(clk), .enable(sat_wr & (assist_word == 3'd2)), .test_enable(scan_en), .gated_clk(word_clk[2]));
      clock_gate u_gate_w3 (.clk(clk), .enable(sat_wr & (assist_word == 3'd3)), .test_enable(scan_en), .gated_clk(word_clk[3]));
      clock_gate u_gate_w4 (.clk(clk), .enable(sat_wr & (assist_word == 3'd4)), .test_enable(scan_en), .gated_clk(word_clk[4]));
      clock_gate u_gate_w5 (.clk(clk), .enable(sat_wr & (assist_word == 3'd5)), .test_enable(scan_en), .gated_clk(word_clk[5]));

      always @(posedge word_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
          enable <= 1'b0;
          prn <= 5'd0;
        end else begin
          enable <= host_wdata[7];
          prn <= host_wdata[4:0];
        end
      end

      always @(posedge word_clk[1] or negedge rst_n) begin
        if (!rst_n)
          step <= 25'd0;
        else
          step <= host_wdata[24:0];
      end

      always @(posedge word_clk[2] or negedge rst_n) begin
        if (!rst_n)
          f0 <= 32'd0;
        else
          f0 <= host_wdata;
      end

      always @(posedge word_clk[3] or negedge rst_n) begin
        if (!rst_n)
          df <= 32'd0;
        else
          df <= host_wdata;
      end

      always @(posedge word_clk[4] or negedge rst_n) begin
        if (!rst_n)
          rate <= 32'd0;
        else
          rate <= host_wdata;
      end

      always @(posedge word_clk[5] or negedge rst_n) begin
        if (!rst_n)
          start <= 14'd0;
        else
          start <= host_wdata[13:0];
      end

      assign w0_enable[s] = enable;
      assign w0_prn[s] = prn;
      assign w1_step[s] = step;
      assign w2_f0[s] = f0;
      assign w3_df[s] = df;
      assign w4_rate[s] = rate;
      assign w5_start[s] = start;
      assign sat_enable[s] = enable;
    end
  endgenerate


  // assistance read multiplexer, host first
  wire host_assist_rd = host_read & in_assist;
  wire [5:0] mux_index = host_assist_rd ? host_addr[5:0] : assist_rd_addr;
  wire [2:0] mux_sat = mux_index[5:3];
  reg  [31:0] assist_value;

  always @* begin
    case (mux_index[2:0])
      3'd0: assist_value = {24'd0, w0_enable[mux_sat], 2'd0, w0_prn[mux_sat]};
      3'd1: assist_value = {7'd0, w1_step[mux_sat]};
      3'd2: assist_value = w2_f0[mux_sat];
      3'd3: assist_value = w3_df[mux_sat];
      3'd4: assist_value = w4_rate[mux_sat];
      3'd5: assist_value = {18'd0, w5_start[mux_sat]};
      default: assist_value = 32'd0;
    endcase
  end

  assign assist_rd_ready = assist_rd_en & ~host_assist_rd;

  assign assist_rd_data = assist_value;

  // register read multiplexer
  reg [31:0] reg_value;

  always @* begin
    case (host_addr[3:0])
      4'h0: reg_value = CHIP_ID;
      4'h1: reg_value = {25'd0, nbins_m1, coh_ms_m1, cap_ms_m1};
      4'h3: reg_value = {18'd0, sticky, 3'd0, fe_ready, start_pending, cap_valid, cap_busy, busy};
      4'h4: reg_value = {28'd0, irq_enable};
      4'h5: reg_value = {28'd0, irq_status};
      4'h6: reg_value = {21'd0, scale_fwd};
      4'h7: reg_value = {21'd0, scale_inv};
      4'h8: reg_value = {21'd0, scale_code};
      4'h9: reg_value = {31'd0, fe_en};
      4'hA: reg_value = {12'd0, bin_cycles};
      4'hB: reg_value = {12'd0, code_cycles};
      default: reg_value = 32'd0;
    endcase
  end

  // read pipeline: where the data comes from, kept for cycles 1 to 4
  reg [1:0] source1;
  reg [1:0] source2;
  reg [1:0] source3;
  reg [1:0] source4;
  reg [4:1] read_stage;
  reg [1:0] source0;

  always @* begin
    source0 = SOURCE_LOCAL;
    if (in_result & (host_addr[2:0] < 3'd5))
      source0 = SOURCE_RESULT;
    if (in_twid & ~twid_blocked)
      source0 = SOURCE_TWID;
    if (in_cap & ~cap_blocked)
      source0 = SOURCE_CAP;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= 4'd0;
      source1 <= SOURCE_LOCAL;
      source2 <= SOURCE_LOCAL;
      source3 <= SOURCE_LOCAL;
      source4 <= SOURCE_LOCAL;
      host_rvalid <= 1'b0;
    end else begin
      read_stage <= {read_stage[3:1], host_read};
      source1 <= source0;
      source2 <= source1;
      source3 <= source2;
      source4 <= source3;
      host_rvalid <= read_stage[4];
    end
  end

  // host_rdata is also the data register of the SPI read handshake, so it
  // changes only while a read is in its pipeline.
  wire rdata_result = read_stage[1] & (source1 == SOURCE_RESULT);
  wire rdata_twid   = read_stage[4] & (source4 == SOURCE_TWID);
  wire rdata_cap    = read_stage[4] & (source4 == SOURCE_CAP);
  wire rdata_load   = ~rst_n | host_read | rdata_result | rdata_twid | rdata_cap;
  wire rdata_clk;

  clock_gate u_gate_rdata (.clk(clk), .enable(rdata_load), .test_enable(scan_en), .gated_clk(rdata_clk));

  always @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n)
      host_rdata <= 32'd0;
    else if (host_read) begin
      if (in_assist)
        host_rdata <= assist_value;
      else if (in_regs)
        host_rdata <= reg_value;
      else
        host_rdata <= 32'd0;
    end else if (rdata_result)
      host_rdata <= result_rd_data;
    else if (rdata_twid)
      host_rdata <= tw_rvalid ? tw_rdata : 32'd0;
    else
      host_rdata <= cap_rd_valid ? cap_rd_data : 32'd0;
  end

endmodule
