// ===========================================================================
// lds_crossbar.sv: LDS bank arbitration, addressing and read return
// ===========================================================================

module lds_crossbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // LDS-direct reads of the slices
  input  logic [3:0]   ldsd_req_valid,
  input  logic [47:0]  ldsd_req_addr,
  output logic [3:0]   ldsd_valid,
  output logic [127:0] ldsd_data,
  output logic         ldsd_wait_event,

  // oldest vector-memory request
  input  logic         head_access,
  input  logic         head_store,
  input  logic [7:0]   head_open_lanes,
  input  logic [95:0]  head_addr,
  input  logic [255:0] head_wdata,
  input  logic [27:0]  head_same_bank,
  input  logic [27:0]  head_same_dword,
  output logic [7:0]   lane_ready,
  output logic [7:0]   lane_return_valid,
  output logic [255:0] lane_return_data,

  // LDS bank pins
  output logic [15:0]  bank_select,
  output logic [15:0]  bank_write,
  output logic [127:0] bank_row,
  output logic [511:0] bank_write_data,
  input  logic [511:0] bank_read_data
);

  localparam int SLICES = 4;
  localparam int LANES  = 8;
  localparam int BANKS  = 16;

  // pairs {a, b} with a < b are packed row by row
  function automatic int pair_index(input int low, input int high, input int count);
    return low * count - (low * (low + 1)) / 2 + (high - low - 1);
  endfunction

  function automatic logic slice_pair(input logic [5:0] relation, input int a, input int b);
    if (a < b) begin
      return relation[pair_index(a, b, 4)];
    end else if (b < a) begin
      return relation[pair_index(b, a, 4)];
    end
    return 1'b0;
  endfunction

  function automatic logic lane_pair(input logic [27:0] relation, input int a, input int b);
    if (a < b) begin
      return relation[pair_index(a, b, 8)];
    end else if (b < a) begin
      return relation[pair_index(b, a, 8)];
    end
    return 1'b0;
  endfunction

  // =========================================================================
  // LDS-direct pending reads
  // =========================================================================

  logic [3:0]  pending_q;
  logic [3:0]  read_bank_q     [SLICES];
  logic [7:0]  read_row_q      [SLICES];
  logic [15:0] read_bank_hot_q [SLICES];
  logic [5:0]  pair_same_bank_q;
  logic [5:0]  pair_same_dword_q;
  logic [5:0]  pair_lower_wins_q;

  logic [3:0]  read_win;
  logic [3:0]  read_served;
  logic [11:0] next_addr [SLICES];

  // oldest first, lower slice on equal age
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      read_win[s] = pending_q[s];
      for (int j = 0; j < SLICES; j++) begin
        if (j != s && pending_q[j] && slice_pair(pair_same_bank_q, j, s)
            && (slice_pair(pair_lower_wins_q, j, s) == (j < s))) begin
          read_win[s] = 1'b0;
        end
      end
    end
  end

  // one access serves every pending read of that dword
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      read_served[s] = read_win[s];
      for (int j = 0; j < SLICES; j++) begin
        if (j != s && pending_q[s] && read_win[j] && slice_pair(pair_same_dword_q, j, s)) begin
          read_served[s] = 1'b1;
        end
      end
    end
  end

  // request registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else begin
      pending_q <= ldsd_req_valid | (pending_q & ~read_served);
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : request
    logic        request_clk;
    logic [3:0]  bank_q;
    logic [7:0]  row_q;
    logic [15:0] bank_hot_q;

    clock_gate u_request_gate (
      .clk       (clk),
      .enable    (ldsd_req_valid[s]),
      .scan_en   (scan_en),
      .gated_clk (request_clk)
    );

    always_ff @(posedge request_clk) begin
      bank_q     <= ldsd_req_addr[12*s +: 4];
      row_q      <= ldsd_req_addr[12*s+4 +: 8];
      bank_hot_q <= 16'b1 << ldsd_req_addr[12*s +: 4];
    end

    assign read_bank_q[s]     = bank_q;
    assign read_row_q[s]      = row_q;
    assign read_bank_hot_q[s] = bank_hot_q;
  end

  // pairwise bank, dword and age relations
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      next_addr[s] = ldsd_req_valid[s] ? ldsd_req_addr[12*s +: 12] : {read_row_q[s], read_bank_q[s]};
    end
  end

  always_ff @(posedge clk) begin
    for (int low = 0; low < SLICES; low++) begin
      for (int high = low + 1; high < SLICES; high++) begin
        pair_same_bank_q[pair_index(low, high, SLICES)]  <= next_addr[low][3:0] == next_addr[high][3:0];
        pair_same_dword_q[pair_index(low, high, SLICES)] <= next_addr[low] == next_addr[high];
        if (ldsd_req_valid[high]) begin
          pair_lower_wins_q[pair_index(low, high, SLICES)] <= 1'b1;
        end else if (ldsd_req_valid[low]) begin
          pair_lower_wins_q[pair_index(low, high, SLICES)] <= 1'b0;
        end
      end
    end
  end

  // wait event for the LDSD_WAIT counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ldsd_wait_event <= 1'b0;
    end else begin
      ldsd_wait_event <= |(pending_q & ~read_served);
    end
  end

  // =========================================================================
  // Vector-memory lanes
  // =========================================================================

  logic [3:0]  lane_bank [LANES];
  logic [7:0]  lane_row  [LANES];
  logic [15:0] lane_bank_hot [LANES];
  logic [7:0]  lane_selected;
  logic [7:0]  lane_with_selected;
  logic [7:0]  lane_bank_taken;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_bank[i]     = head_addr[12*i +: 4];
      lane_row[i]      = head_addr[12*i+4 +: 8];
      lane_bank_hot[i] = 16'b1 << head_addr[12*i +: 4];
    end
  end

  // highest waiting lane of each bank
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_selected[i] = head_open_lanes[i];
      for (int k = i + 1; k < LANES; k++) begin
        if (head_open_lanes[k] && lane_pair(head_same_bank, i, k)) begin
          lane_selected[i] = 1'b0;
        end
      end
    end
  end

  // =========================================================================
  // Bank arbitration and pins
  // =========================================================================

  logic [15:0] read_any;
  logic [15:0] lane_any;
  logic [7:0]  read_row  [BANKS];
  logic [7:0]  lane_row_selected [BANKS];
  logic [31:0] lane_data_selected [BANKS];

  // LDS-direct reads take the bank ahead of every lane
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_any[b] = 1'b0;
      read_row[b] = '0;
      for (int s = 0; s < SLICES; s++) begin
        read_any[b] = read_any[b] | (pending_q[s] & read_bank_hot_q[s][b]);
        read_row[b] = read_row[b] | ({8{read_win[s] & read_bank_hot_q[s][b]}} & read_row_q[s]);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lane_any[b]           = 1'b0;
      lane_row_selected[b]  = '0;
      lane_data_selected[b] = '0;
      for (int i = 0; i < LANES; i++) begin
        lane_any[b]           = lane_any[b] | (head_open_lanes[i] & lane_bank_hot[i][b]);
        lane_row_selected[b]  = lane_row_selected[b]  | ({8{lane_selected[i] & lane_bank_hot[i][b]}} & lane_row[i]);
        lane_data_selected[b] = lane_data_selected[b] | ({32{lane_selected[i] & lane_bank_hot[i][b]}} & head_wdata[32*i +: 32]);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_select[b]              = read_any[b] | (lane_any[b] & head_access);
      bank_write[b]               = !read_any[b] & lane_any[b] & head_access & head_store;
      bank_row[8*b +: 8]          = read_any[b] ? read_row[b] : lane_row_selected[b];
      bank_write_data[32*b +: 32] = lane_data_selected[b];
    end
  end

  // A lane goes with the selected lane of its bank when it names the same dword.
  // Access is applied later, which keeps the slices' ld_ready off this cone.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_with_selected[i] = lane_selected[i];
      for (int j = 0; j < LANES; j++) begin
        if (j != i && lane_selected[j] && lane_pair(head_same_dword, i, j)) begin
          lane_with_selected[i] = 1'b1;
        end
      end
      lane_bank_taken[i] = |(lane_bank_hot[i] & read_any);
      lane_ready[i]      = head_open_lanes[i] & !lane_bank_taken[i] & lane_with_selected[i];
    end
  end

  // =========================================================================
  // Read return
  // =========================================================================

  logic [7:0]  lane_read_valid_q;
  logic [3:0]  lane_read_bank_q [LANES];
  logic [3:0]  return_pending_q;
  logic [3:0]  return_bank_q [SLICES];
  logic [3:0]  ldsd_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_read_valid_q <= '0;
      return_pending_q  <= '0;
      ldsd_valid_q      <= '0;
    end else begin
      lane_read_valid_q <= lane_ready & {8{head_access & !head_store}};
      return_pending_q  <= read_served;
      ldsd_valid_q      <= return_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      lane_read_bank_q[i] <= lane_bank[i];
    end
    for (int s = 0; s < SLICES; s++) begin
      return_bank_q[s] <= read_bank_q[s];
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : return_slice
    logic        return_clk;
    logic [31:0] data_q;

    clock_gate u_return_gate (
      .clk       (clk),
      .enable    (return_pending_q[s]),
      .scan_en   (scan_en),
      .gated_clk (return_clk)
    );

    always_ff @(posedge return_clk) begin
      data_q <= bank_read_data[32*return_bank_q[s] +: 32];
    end

    assign ldsd_data[32*s +: 32] = data_q;
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_return_data[32*i +: 32] = bank_read_data[32*lane_read_bank_q[i] +: 32];
    end
  end

  assign lane_return_valid = lane_read_valid_q;
  assign ldsd_valid        = ldsd_valid_q;

endmodule
