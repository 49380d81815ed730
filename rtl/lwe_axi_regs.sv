// AXI4-Lite slave and register file

module lwe_axi_regs #(
  parameter int LANES = 2
) (
  input  logic                  clk_axi,
  input  logic [2:0]            axi_stage_n,
  input  logic                  clk_core,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [4:0]            core_stage_n,
  // verilator lint_on UNUSEDSIGNAL

  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]           s_axi_awaddr,
  input  logic [2:0]            s_axi_awprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  output logic [1:0]            s_axi_bresp,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]           s_axi_araddr,
  input  logic [2:0]            s_axi_arprot,
  // verilator lint_on UNUSEDSIGNAL
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp,

  output logic                  axi_open,
  output logic                  core_open,
  output logic                  core_rst,
  output logic [7:0]            thresh,
  output logic [3:0]            max_candidates,

  input  logic                  busy,
  input  logic                  tile_valid,
  input  logic                  source_valid,
  input  logic                  bist_running,
  input  logic                  bist_done,
  input  logic                  bist_fail,
  input  logic [12+2*LANES-1:0] bist_fail_bits,
  input  logic [15:0]           bist_cycles,
  input  logic                  bist_refused,
  input  logic                  sb_drop,
  input  logic                  framing_error,
  input  logic                  result_sent,
  input  logic                  coef_clear,
  output logic                  coef_ready,
  output logic                  coef_lo_we,
  output logic                  coef_hi_we,
  output logic [31:0]           coef_wdata,
  output logic [7:0]            coef_index,
  output logic                  bist_request
);

  localparam int NMACROS = 12 + 2 * LANES;

  // ID: block code and release in bits 31:8, metal revision in bits 7:0
  localparam logic [23:0] ID_RELEASE = 24'h4C57_04;
  localparam logic [7:0]  METAL_REVISION = 8'h00;
  localparam logic [7:0]  LAST_PHASE = 8'd192;

  // Word addresses
  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CONFIG      = 10'h001;
  localparam logic [9:0] ADDR_CTRL        = 10'h002;
  localparam logic [9:0] ADDR_STATUS      = 10'h003;
  localparam logic [9:0] ADDR_THRESH      = 10'h004;
  localparam logic [9:0] ADDR_COEF_INDEX  = 10'h008;
  localparam logic [9:0] ADDR_COEF_LO     = 10'h009;
  localparam logic [9:0] ADDR_COEF_HI     = 10'h00A;
  localparam logic [9:0] ADDR_BIST_FAIL   = 10'h00C;
  localparam logic [9:0] ADDR_BIST_CYCLES = 10'h00D;
  localparam logic [9:0] ADDR_RESULTS     = 10'h010;

  // Responses
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    AXI_IDLE,
    AXI_TAKE_WRITE,
    AXI_TAKE_READ,
    AXI_WAIT_CORE,
    AXI_WRITE_RESPONSE,
    AXI_READ_RESPONSE
  } axi_state_t;

  // AXI side
  axi_state_t  axi_state;
  logic        axi_rst;
  logic        may_take;
  logic        write_waiting;
  logic        write_to_thresh;
  logic        read_from_thresh;
  logic        strobe_ok;
  logic        request_toggle;
  logic        request_write;
  logic        request_strobe_ok;
  logic [9:0]  request_addr;
  logic [31:0] request_wdata;
  logic        answered;

  // Core side
  logic        acknowledge_toggle;
  logic        answer_error;
  logic [31:0] answer_rdata;
  logic        serve;
  logic        serve_write;
  logic        coef_blocked;
  logic        write_error;
  logic        coef_refusal;
  logic        read_error;
  logic [31:0] read_value;
  logic        write_ctrl;
  logic        write_coef_index;
  logic        write_coef_lo;
  logic        write_coef_hi;
  logic        clear_flags;
  logic        sticky_bist_refused;
  logic        sticky_sb_drop;
  logic        sticky_coef_refused;
  logic        sticky_framing_error;
  logic [15:0] result_count;
  logic [10:0] status;
  logic [7:0]  metal_revision;

  // AXI reset stages
  always_ff @(posedge clk_axi) begin
    axi_open <= axi_stage_n[0] & axi_stage_n[2];
    axi_rst <= ~axi_stage_n[1];
  end

  // Decode the waiting access
  assign may_take = axi_stage_n[0] & axi_open & core_open & (axi_state == AXI_IDLE);
  assign write_waiting = s_axi_awvalid & s_axi_wvalid;
  assign write_to_thresh = s_axi_awaddr[11:2] == ADDR_THRESH;
  assign read_from_thresh = s_axi_araddr[11:2] == ADDR_THRESH;
  assign strobe_ok = s_axi_wstrb == 4'hF;
  assign answered = acknowledge_toggle == request_toggle;

  // Raise the readies for one cycle, writes first
  always_ff @(posedge clk_axi) begin
    s_axi_awready <= may_take & write_waiting;
    s_axi_wready <= may_take & write_waiting;
    s_axi_arready <= may_take & s_axi_arvalid & ~write_waiting;
  end

  // Take the access, serve THRESH here and send the rest to the core
  always_ff @(posedge clk_axi) begin
    if (axi_rst) begin
      axi_state <= AXI_IDLE;
      request_toggle <= 1'b0;
      thresh <= 8'd16;
      max_candidates <= 4'd9;
      s_axi_bresp <= RESP_OKAY;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= 32'd0;
    end else begin
      case (axi_state)
        AXI_IDLE: begin
          if (may_take && write_waiting)
            axi_state <= AXI_TAKE_WRITE;
          else if (may_take && s_axi_arvalid)
            axi_state <= AXI_TAKE_READ;
        end

        // The readies were raised on the edge before; an access is taken only where its valids are still
        // high on this edge, since a master in reset drops them and the bus then carries nothing
        AXI_TAKE_WRITE: if (!write_waiting) begin
          axi_state <= AXI_IDLE;
        end else begin
          request_addr <= s_axi_awaddr[11:2];
          request_wdata <= s_axi_wdata;
          request_write <= 1'b1;
          request_strobe_ok <= strobe_ok;
          if (write_to_thresh) begin
            if (strobe_ok) begin
              thresh <= s_axi_wdata[7:0];
              max_candidates <= s_axi_wdata[11:8];
            end
            s_axi_bresp <= strobe_ok ? RESP_OKAY : RESP_SLVERR;
            axi_state <= AXI_WRITE_RESPONSE;
          end else begin
            request_toggle <= ~request_toggle;
            axi_state <= AXI_WAIT_CORE;
          end
        end

        AXI_TAKE_READ: if (!s_axi_arvalid) begin
          axi_state <= AXI_IDLE;
        end else begin
          request_addr <= s_axi_araddr[11:2];
          request_write <= 1'b0;
          if (read_from_thresh) begin
            s_axi_rdata <= {20'd0, max_candidates, thresh};
            s_axi_rresp <= RESP_OKAY;
            axi_state <= AXI_READ_RESPONSE;
          end else begin
            request_toggle <= ~request_toggle;
            axi_state <= AXI_WAIT_CORE;
          end
        end

        AXI_WAIT_CORE: begin
          if (answered && request_write) begin
            s_axi_bresp <= answer_error ? RESP_SLVERR : RESP_OKAY;
            axi_state <= AXI_WRITE_RESPONSE;
          end else if (answered) begin
            s_axi_rdata <= answer_rdata;
            s_axi_rresp <= answer_error ? RESP_SLVERR : RESP_OKAY;
            axi_state <= AXI_READ_RESPONSE;
          end
        end

        AXI_WRITE_RESPONSE: begin
          if (s_axi_bready)
            axi_state <= AXI_IDLE;
        end

        AXI_READ_RESPONSE: begin
          if (s_axi_rready)
            axi_state <= AXI_IDLE;
        end

        default: axi_state <= AXI_IDLE;
      endcase
    end
  end

  // Drive the response valids
  // Clear them from the first synchronizer stage so that they fall at the first AXI edge after the assertion,
  // before the units are reset.
  always_ff @(posedge clk_axi) begin
    if (!axi_stage_n[0]) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      case (axi_state)
        AXI_TAKE_WRITE: s_axi_bvalid <= write_waiting & write_to_thresh;
        AXI_TAKE_READ: s_axi_rvalid <= s_axi_arvalid & read_from_thresh;
        AXI_WAIT_CORE: begin
          s_axi_bvalid <= answered & request_write;
          s_axi_rvalid <= answered & ~request_write;
        end
        AXI_WRITE_RESPONSE: s_axi_bvalid <= ~s_axi_bready;
        AXI_READ_RESPONSE: s_axi_rvalid <= ~s_axi_rready;
        default: begin
          s_axi_bvalid <= 1'b0;
          s_axi_rvalid <= 1'b0;
        end
      endcase
    end
  end

  // Core reset stages
  always_ff @(posedge clk_core) begin
    core_open <= core_stage_n[0] & core_stage_n[4];
    core_rst <= ~core_stage_n[3];
  end

  // Follow the request toggle
  // A request seen while the AXI domain is closed or the core units are in reset is acknowledged unserved, so no
  // stale request is served later.
  always_ff @(posedge clk_core) begin
    acknowledge_toggle <= request_toggle;
  end

  assign serve = ~answered & axi_open & ~core_rst;
  assign serve_write = serve & request_write & request_strobe_ok;
  assign coef_blocked = busy | bist_running;

  // Check a core register write
  always_comb begin
    write_error = 1'b0;
    coef_refusal = 1'b0;
    case (request_addr)
      ADDR_ID, ADDR_CONFIG, ADDR_CTRL, ADDR_STATUS, ADDR_BIST_FAIL, ADDR_BIST_CYCLES, ADDR_RESULTS: ;
      ADDR_COEF_INDEX: coef_refusal = coef_blocked | (request_wdata[7:0] > LAST_PHASE);
      ADDR_COEF_LO: coef_refusal = coef_blocked;
      ADDR_COEF_HI: coef_refusal = coef_blocked | (coef_index > LAST_PHASE);
      default: write_error = 1'b1;
    endcase
  end

  assign write_ctrl = serve_write & (request_addr == ADDR_CTRL);
  assign write_coef_index = serve_write & ~coef_refusal & (request_addr == ADDR_COEF_INDEX);
  assign write_coef_lo = serve_write & ~coef_refusal & (request_addr == ADDR_COEF_LO);
  assign write_coef_hi = serve_write & ~coef_refusal & (request_addr == ADDR_COEF_HI);
  assign clear_flags = write_ctrl & request_wdata[1];

  // Take each metal revision bit from a tie pair of its own
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : gen_revision
    lwe_revision_bit #(
      .VALUE (METAL_REVISION[bit_index])
    ) u_bit (
      .value (metal_revision[bit_index])
    );
  end

  // Gather the status bits
  assign status = {sticky_framing_error, sticky_coef_refused, sticky_sb_drop, sticky_bist_refused,
                   bist_fail, bist_done, bist_running, source_valid, tile_valid, busy, coef_ready};

  // Select the read value
  always_comb begin
    read_error = 1'b0;
    read_value = 32'd0;
    case (request_addr)
      ADDR_ID: read_value = {ID_RELEASE, metal_revision};
      ADDR_CONFIG: read_value = {19'd0, 5'(NMACROS), 4'd0, 4'(LANES)};
      ADDR_CTRL, ADDR_COEF_LO, ADDR_COEF_HI: ;
      ADDR_STATUS: read_value = {21'd0, status};
      ADDR_COEF_INDEX: read_value = {24'd0, coef_index};
      ADDR_BIST_FAIL: read_value = 32'(bist_fail_bits);
      ADDR_BIST_CYCLES: read_value = {16'd0, bist_cycles};
      ADDR_RESULTS: read_value = {16'd0, result_count};
      default: read_error = 1'b1;
    endcase
  end

  // Answer the served access
  always_ff @(posedge clk_core) begin
    if (serve) begin
      answer_rdata <= read_value;
      if (request_write)
        answer_error <= ~request_strobe_ok | write_error | coef_refusal;
      else
        answer_error <= read_error;
    end
  end

  // Load coefficients
  always_ff @(posedge clk_core) begin
    if (write_coef_lo || write_coef_hi)
      coef_wdata <= request_wdata;
  end

  // Advance the coefficient index after each commit
  // The index steps one cycle after the commit pulse because the coefficient store writes at the old index.
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      coef_lo_we <= 1'b0;
      coef_hi_we <= 1'b0;
      coef_index <= 8'd0;
      coef_ready <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      coef_lo_we <= write_coef_lo;
      coef_hi_we <= write_coef_hi;
      bist_request <= write_ctrl & request_wdata[0];
      if (write_coef_index)
        coef_index <= request_wdata[7:0];
      else if (coef_hi_we)
        coef_index <= coef_index + 8'd1;
      if (coef_clear)
        coef_ready <= 1'b0;
      else if (coef_hi_we && coef_index == LAST_PHASE)
        coef_ready <= 1'b1;
    end
  end

  // Hold the sticky flags
  // An event in the same cycle as clear_flags is kept, so no event is lost to a clear.
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      sticky_bist_refused <= 1'b0;
      sticky_sb_drop <= 1'b0;
      sticky_coef_refused <= 1'b0;
      sticky_framing_error <= 1'b0;
    end else begin
      if (bist_refused)
        sticky_bist_refused <= 1'b1;
      else if (clear_flags)
        sticky_bist_refused <= 1'b0;
      if (sb_drop)
        sticky_sb_drop <= 1'b1;
      else if (clear_flags)
        sticky_sb_drop <= 1'b0;
      if (serve_write && coef_refusal)
        sticky_coef_refused <= 1'b1;
      else if (clear_flags)
        sticky_coef_refused <= 1'b0;
      if (framing_error)
        sticky_framing_error <= 1'b1;
      else if (clear_flags)
        sticky_framing_error <= 1'b0;
    end
  end

  // Count results
  always_ff @(posedge clk_core) begin
    if (core_rst)
      result_count <= 16'd0;
    else if (result_sent)
      result_count <= result_count + 16'd1;
  end

endmodule
