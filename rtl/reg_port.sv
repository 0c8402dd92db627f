// ===========================================================================
// reg_port.sv: register-port handshake, register file and counters
// ===========================================================================

module reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,

  // host side, reg_clk
  input  logic        rp_req,
  input  logic        rp_we,
  input  logic [7:0]  rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_ack,
  output logic [31:0] rp_rdata,

  // counter events, clk
  input  logic [3:0]  replay_event,
  input  logic        ldsd_wait_event,
  input  logic        vmem_accept_event
);

  localparam logic [31:0] ID_VALUE = 32'h5652_4630;

  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_SCRATCH    = 8'h04;
  localparam logic [7:0] ADDR_REPLAY0    = 8'h08;
  localparam logic [7:0] ADDR_REPLAY1    = 8'h0C;
  localparam logic [7:0] ADDR_REPLAY2    = 8'h10;
  localparam logic [7:0] ADDR_REPLAY3    = 8'h14;
  localparam logic [7:0] ADDR_LDSD_WAIT  = 8'h18;
  localparam logic [7:0] ADDR_VMEM_COUNT = 8'h1C;
  localparam logic [7:0] ADDR_STATUS     = 8'h20;

  // =========================================================================
  // reg_clk domain: port registers and acknowledge
  // =========================================================================

  logic        request_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [31:0] write_data_q;
  logic        ack_q;
  logic [31:0] read_data_q;
  logic        ack_sync;
  logic        core_ack_q;
  logic [31:0] core_read_data_q;

  // The request is raised only after the previous acknowledge has fallen in
  // both domains, which keeps the handshake four-phase across the crossing.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_q   <= 1'b0;
      ack_q       <= 1'b0;
      read_data_q <= '0;
    end else begin
      request_q <= rp_req & !ack_q & !ack_sync;
      if (ack_q) begin
        ack_q <= rp_req;
      end else begin
        ack_q <= request_q & ack_sync;
      end
      if (request_q && ack_sync) begin
        read_data_q <= core_read_data_q;
      end
    end
  end

  // address and data are held from the request edge until the acknowledge
  logic port_clk;

  clock_gate u_port_gate (
    .clk       (reg_clk),
    .enable    (!request_q),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    write_q      <= rp_we;
    address_q    <= rp_addr;
    write_data_q <= rp_wdata;
  end

  sync_cell u_ack_sync (
    .clk (reg_clk),
    .d   (core_ack_q),
    .q   (ack_sync)
  );

  assign rp_ack   = ack_q;
  assign rp_rdata = read_data_q;

  // =========================================================================
  // clk domain: access
  // =========================================================================

  logic request_sync;
  logic access;

  sync_cell u_request_sync (
    .clk (clk),
    .d   (request_q),
    .q   (request_sync)
  );

  // A core reset keeps the acknowledge of an access whose request is still
  // high. The access is then not made again after the reset, and its read
  // data stay as loaded until the request falls, as the crossing needs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ack_q <= core_ack_q & request_sync;
    end else begin
      core_ack_q <= request_sync;
    end
  end

  assign access = rst_n & request_sync & !core_ack_q;

  // =========================================================================
  // Registers and counters
  // =========================================================================

  logic [31:0] scratch_q;
  logic [31:0] replay_count [4];
  logic [31:0] ldsd_wait_count;
  logic [31:0] vmem_count;
  logic [31:0] read_value;

  function automatic logic write_to(input logic [7:0] register_address);
    return access & write_q & (address_q == register_address);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch_q <= '0;
    end else if (write_to(ADDR_SCRATCH)) begin
      scratch_q <= write_data_q;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_replay_counter
    event_counter u_counter (
      .clk   (clk),
      .rst_n (rst_n),
      .clear (write_to(ADDR_REPLAY0 + 8'(4 * s))),
      .count (replay_event[s]),
      .value (replay_count[s])
    );
  end

  event_counter u_ldsd_wait_counter (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (write_to(ADDR_LDSD_WAIT)),
    .count (ldsd_wait_event),
    .value (ldsd_wait_count)
  );

  event_counter u_vmem_counter (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (write_to(ADDR_VMEM_COUNT)),
    .count (vmem_accept_event),
    .value (vmem_count)
  );

  // STATUS bit 0 is the conflict flag of the next stepping and reads zero here
  always_comb begin
    case (address_q)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_SCRATCH:    read_value = scratch_q;
      ADDR_REPLAY0:    read_value = replay_count[0];
      ADDR_REPLAY1:    read_value = replay_count[1];
      ADDR_REPLAY2:    read_value = replay_count[2];
      ADDR_REPLAY3:    read_value = replay_count[3];
      ADDR_LDSD_WAIT:  read_value = ldsd_wait_count;
      ADDR_VMEM_COUNT: read_value = vmem_count;
      ADDR_STATUS:     read_value = '0;
      default:         read_value = '0;
    endcase
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (access),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    core_read_data_q <= read_value;
  end

endmodule
