module pdet_config #(
  parameter int OFFSETS = pdet_pkg::OFFSETS
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   core_hold,
  input  logic                   lite_clk,
  input  logic                   lite_rst,
  input  logic                   scan_en,

  input  logic                   cfg_awvalid,
  output logic                   cfg_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]            cfg_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   cfg_wvalid,
  output logic                   cfg_wready,
  input  logic [31:0]            cfg_wdata,
  input  logic [3:0]             cfg_wstrb,
  output logic                   cfg_bvalid,
  input  logic                   cfg_bready,
  output logic [1:0]             cfg_bresp,
  input  logic                   cfg_arvalid,
  output logic                   cfg_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]            cfg_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   cfg_rvalid,
  input  logic                   cfg_rready,
  output logic [31:0]            cfg_rdata,
  output logic [1:0]             cfg_rresp,

  input  logic                   idle,
  input  logic [15:0]            drop_count,
  output logic                   run,
  output logic [9:0]             mag_threshold,

  output logic [OFFSETS:0]       seq_ce,
  output logic                   seq_we,
  output logic [7:0]             seq_addr,
  output logic [255:0]           stage_data,
  input  logic [256*OFFSETS-1:0] capture,
  input  logic [255:0]           score_rdata
);

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  localparam logic [1:0] CTRL = 2'd0;
  localparam logic [1:0] STATUS = 2'd1;
  localparam logic [1:0] MAG_THRESHOLD = 2'd2;
  localparam logic [9:0] MAG_THRESHOLD_RESET = 10'd16;

  // sequencer counts after the edge that drives seq_ce: a write lands two edges later, and
  // read data reaches the capture or score-line register three edges later
  localparam logic [2:0] WRITE_DONE = 3'd1;
  localparam logic [2:0] READ_DONE = 3'd3;

  typedef enum logic [2:0] {
    FREE,
    WRITE_GRANT,
    READ_GRANT,
    COMMIT,
    FETCH,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  typedef struct packed {
    logic             register_space;
    logic             macro_space;
    logic [1:0]       register_index;
    logic [OFFSETS:0] target;
    logic [7:0]       word;
    logic [2:0]       slot;
  } place_t;

  function automatic place_t decode(input logic [15:2] address);
    place_t place;
    logic weight_space;
    logic threshold_space;

    // spaces
    threshold_space = address[15:8] == 8'h80;
    weight_space = address[15:14] == 2'b01 && 32'(address[13:11]) < OFFSETS;
    place.register_space = address[15:4] == 12'h000;
    place.macro_space = weight_space || threshold_space;
    place.register_index = address[3:2];

    // macro and word, thresholds in score-line words 248 to 255
    place.target = '0;
    place.target[OFFSETS] = threshold_space;
    if (weight_space) begin
      place.target[address[13:11]] = 1'b1;
    end
    place.word = threshold_space ? {5'b11111, address[7:5]} : {2'b00, address[10:5]};
    place.slot = address[4:2];
    return place;
  endfunction

  state_t state;
  state_t grant;
  place_t write_place;
  place_t read_place;
  logic [1:0] write_resp;
  logic [1:0] read_resp;
  logic [31:0] register_value;
  logic ready_open;
  logic hold_seen;
  logic write_accept;
  logic read_accept;
  logic write_ok;
  logic commit_go;
  logic fetch_go;
  logic stage_load;
  logic macro_open;
  logic sequencer_free;
  logic [1:0] bresp;
  logic [1:0] rresp;
  logic [31:0] rdata;

  logic request;
  logic request_write;
  logic [OFFSETS:0] request_target;
  logic [7:0] request_word;
  logic [2:0] request_slot;

  logic acknowledge;
  logic seq_busy;
  logic [2:0] seq_count;
  logic seq_start;
  logic seq_done;
  logic [31:0] fetched;
  logic [31:0] seq_result;

  // address decode, byte offset ignored
  assign write_place = decode(cfg_awaddr[15:2]);
  assign read_place = decode(cfg_araddr[15:2]);
  assign macro_open = idle && !run;

  always_comb begin
    write_resp = OKAY;
    if (!write_place.register_space && !write_place.macro_space) begin
      write_resp = DECERR;
    end else if (cfg_wstrb != 4'hF) begin
      write_resp = SLVERR;
    end else if (write_place.macro_space && !macro_open) begin
      write_resp = SLVERR;
    end
  end

  always_comb begin
    read_resp = OKAY;
    if (!read_place.register_space && !read_place.macro_space) begin
      read_resp = DECERR;
    end else if (read_place.macro_space && !macro_open) begin
      read_resp = SLVERR;
    end
  end

  always_comb begin
    case (read_place.register_index)
      CTRL: register_value = {31'd0, run};
      STATUS: register_value = {31'd0, idle};
      MAG_THRESHOLD: register_value = {22'd0, mag_threshold};
      default: register_value = {16'd0, drop_count};
    endcase
  end

  // a grant is taken again every cycle until its handshake, so a master that withdraws its request or a
  // write that arrives during a reset is served in the right order
  always_comb begin
    grant = FREE;
    if (sequencer_free && cfg_awvalid && cfg_wvalid) begin
      grant = WRITE_GRANT;
    end else if (sequencer_free && cfg_arvalid) begin
      grant = READ_GRANT;
    end
  end

  // The ready ports see the core hold through a lite_clk register, because core_hold can change on
  // the clk edge between two lite_clk edges and the port's 900 ps budget leaves no room for that
  // phase. A transaction taken at the edge where the hold is already up is answered SLVERR.
  always_ff @(posedge lite_clk) begin
    hold_seen <= core_hold;
  end

  assign ready_open = !lite_rst && !hold_seen;
  assign write_accept = state == WRITE_GRANT && ready_open && cfg_awvalid && cfg_wvalid;
  assign read_accept = state == READ_GRANT && ready_open && cfg_arvalid;
  assign write_ok = write_accept && write_resp == OKAY && !core_hold;
  assign stage_load = write_ok && write_place.macro_space;
  assign commit_go = stage_load && write_place.slot == 3'd7;
  assign fetch_go = read_accept && read_resp == OKAY && read_place.macro_space && !core_hold;
  assign sequencer_free = request == acknowledge;

  // transaction state, dropped by the lite reset
  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      state <= grant;
    end else begin
      case (state)
        FREE: begin
          state <= grant;
        end
        WRITE_GRANT: begin
          if (write_accept) begin
            state <= commit_go ? COMMIT : WRITE_RESPONSE;
          end else begin
            state <= grant;
          end
        end
        READ_GRANT: begin
          if (read_accept) begin
            state <= fetch_go ? FETCH : READ_RESPONSE;
          end else begin
            state <= grant;
          end
        end
        COMMIT: begin
          if (core_hold || sequencer_free) begin
            state <= WRITE_RESPONSE;
          end
        end
        FETCH: begin
          if (core_hold || sequencer_free) begin
            state <= READ_RESPONSE;
          end
        end
        WRITE_RESPONSE: begin
          if (cfg_bready) begin
            state <= FREE;
          end
        end
        // read response
        default: begin
          if (cfg_rready) begin
            state <= FREE;
          end
        end
      endcase
    end
  end

  // responses
  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      bresp <= OKAY;
    end else if (write_accept) begin
      bresp <= core_hold ? SLVERR : write_resp;
    end else if (state == COMMIT && core_hold) begin
      bresp <= SLVERR;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      rresp <= OKAY;
    end else if (read_accept) begin
      rresp <= core_hold ? SLVERR : read_resp;
    end else if (state == FETCH && core_hold) begin
      rresp <= SLVERR;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (read_accept) begin
      rdata <= read_resp == OKAY && read_place.register_space && !core_hold ? register_value : 32'd0;
    end else if (state == FETCH) begin
      rdata <= core_hold ? 32'd0 : seq_result;
    end
  end

  // ready and valid fall with the resets themselves
  assign cfg_awready = state == WRITE_GRANT && ready_open;
  assign cfg_wready = state == WRITE_GRANT && ready_open;
  assign cfg_arready = state == READ_GRANT && ready_open;
  assign cfg_bvalid = state == WRITE_RESPONSE && !lite_rst;
  assign cfg_rvalid = state == READ_RESPONSE && !lite_rst;
  assign cfg_bresp = bresp;
  assign cfg_rresp = rresp;
  assign cfg_rdata = rdata;

  // control registers, cleared while the ready outputs are held low
  always_ff @(posedge lite_clk) begin
    if (hold_seen) begin
      run <= 1'b0;
      mag_threshold <= MAG_THRESHOLD_RESET;
    end else if (write_ok && write_place.register_space) begin
      if (write_place.register_index == CTRL) begin
        run <= cfg_wdata[0];
      end
      if (write_place.register_index == MAG_THRESHOLD) begin
        mag_threshold <= cfg_wdata[9:0];
      end
    end
  end

  // staging register, one gated slot of 32 bits per write
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic slot_clk;
    logic [31:0] slot_data;

    pdet_clock_gate u_gate (
      .clk(lite_clk),
      .enable(stage_load && write_place.slot == 3'(slot)),
      .test_enable(scan_en),
      .gclk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= cfg_wdata;
    end

    assign stage_data[32*slot +: 32] = slot_data;
  end

  // request to the load sequencer; a lite reset leaves it alone so that a started access completes
  always_ff @(posedge lite_clk) begin
    if (core_hold) begin
      request <= 1'b0;
    end else if (commit_go || fetch_go) begin
      request <= ~request;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (commit_go) begin
      request_write <= 1'b1;
      request_target <= write_place.target;
      request_word <= write_place.word;
      request_slot <= write_place.slot;
    end else if (fetch_go) begin
      request_write <= 1'b0;
      request_target <= read_place.target;
      request_word <= read_place.word;
      request_slot <= read_place.slot;
    end
  end

  // load sequencer on clk
  assign seq_start = !sequencer_free && !seq_busy && !core_hold;

  assign seq_done = seq_count == (request_write ? WRITE_DONE : READ_DONE);

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_ce <= '0;
      seq_we <= 1'b0;
      seq_addr <= 8'd0;
      seq_busy <= 1'b0;
      seq_count <= 3'd0;
      acknowledge <= 1'b0;
    end else begin
      seq_ce <= seq_start ? request_target : '0;
      seq_we <= seq_start && request_write;
      if (seq_start) begin
        seq_addr <= request_word;
        seq_busy <= 1'b1;
        seq_count <= 3'd0;
      end else if (seq_busy) begin
        seq_count <= seq_count + 3'd1;
        if (seq_done) begin
          seq_busy <= 1'b0;
          acknowledge <= request;
        end
      end
    end
  end

  // read back from the bank capture registers or the score line
  always_comb begin
    fetched = request_target[OFFSETS] ? score_rdata[32*request_slot +: 32] : 32'd0;
    for (int bank = 0; bank < OFFSETS; bank++) begin
      if (request_target[bank]) begin
        fetched = fetched | capture[256*bank + 32*request_slot +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seq_busy && seq_done && !request_write) begin
      seq_result <= fetched;
    end
  end

endmodule
