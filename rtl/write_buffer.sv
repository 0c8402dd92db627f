// ===========================================================================
// write_buffer.sv: write-back queues, load register and bypass
// ===========================================================================

module write_buffer
  import vrf_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               wb_valid,
  input  logic [WAVE_BITS-1:0]               wb_wave,
  input  logic [VGPR_BITS-1:0]               wb_vgpr,
  input  logic [1:0]                         wb_quarter,
  input  logic [QUARTER_BITS-1:0]            wb_data,

  input  logic                               ld_valid,
  input  logic [WAVE_BITS-1:0]               ld_wave,
  input  logic [VGPR_BITS-1:0]               ld_vgpr,
  input  logic [1:0]                         ld_quarter,
  input  logic [QUARTER_BITS-1:0]            ld_data,
  output logic                               ld_ready,

  input  logic                               decode_valid,
  input  logic [SOURCES-1:0][BANKS-1:0]      read_pending,
  input  logic [SOURCES-1:0][ADDR_BITS-1:0]  read_addr,
  input  logic [BANKS-1:0][SOURCES-1:0]      read_grant,
  input  logic [BANKS-1:0]                   queue_pop,

  output logic [BANKS-1:0]                   queue_ready,
  output logic [BANKS-1:0][ADDR_BITS-1:0]    queue_head_addr,
  output logic [BANKS-1:0][QUARTER_BITS-1:0] queue_head_data,

  output logic [BANKS-1:0]                   bypass_hit,
  output logic [BANKS-1:0][QUARTER_BITS-1:0] bypass_data,

  output logic                               stall_request
);

  localparam int COUNT_BITS = 2;
  localparam int WAIT_BITS  = 3;

  // rotate a one-hot queue position by a number of entries
  function automatic logic [QUEUE_DEPTH-1:0] advance(input logic [QUEUE_DEPTH-1:0] position, input logic [COUNT_BITS-1:0] steps);
    logic [QUEUE_DEPTH-1:0] moved;
    moved = position;
    for (int step = 0; step < QUEUE_DEPTH; step++) begin
      if (COUNT_BITS'(step) < steps) begin
        moved = {moved[QUEUE_DEPTH-2:0], moved[QUEUE_DEPTH-1]};
      end
    end
    return moved;
  endfunction

  // ===========================================================================
  // Write-back port
  // ===========================================================================

  // Write-backs count from the first edge out of reset.
  logic                    wb_open_q;
  logic [BANK_BITS-1:0]    wb_bank;
  logic [BANKS-1:0]        wb_push_q;
  logic [WAVE_BITS-1:0]    wb_wave_q;
  logic [VGPR_BITS-1:0]    wb_vgpr_q;
  logic [QUARTER_BITS-1:0] wb_data_q;
  logic [ADDR_BITS-1:0]    wb_addr;

  assign wb_bank = wb_vgpr[BANK_BITS-1:0] + wb_wave[BANK_BITS-1:0] + wb_quarter;

  // The write-back is registered at its accept edge, with its bank decoded,
  // and enters its queue at the next edge. Straight from the pins it reached
  // the entry clock gates too late, because their enable is needed ahead of
  // the flop clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_open_q <= 1'b0;
      wb_push_q <= '0;
    end else begin
      wb_open_q <= 1'b1;
      for (int bank = 0; bank < BANKS; bank++) begin
        wb_push_q[bank] <= wb_valid & wb_open_q & (wb_bank == BANK_BITS'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    wb_wave_q <= wb_wave;
    wb_vgpr_q <= wb_vgpr;
    wb_data_q <= wb_data;
  end

  assign wb_addr = {wb_wave_q, wb_vgpr_q};

  // ===========================================================================
  // Load register
  // ===========================================================================

  logic                             ld_ready_q;
  logic                             ld_accept;
  logic [BANK_BITS-1:0]             ld_bank;
  logic                             load_clk;
  logic                             load_valid_q;
  logic                             load_after_op_q;
  logic [WAIT_BITS-1:0]             load_wait_q;
  logic [BANK_BITS-1:0]             load_bank_q;
  logic [ADDR_BITS-1:0]             load_addr_q;
  logic [QUARTER_BITS-1:0]          load_data_q;
  logic                             load_valid_next;
  logic [WAIT_BITS-1:0]             load_wait_next;
  logic                             load_overwritten;
  logic                             load_blocked;
  logic                             load_drain;
  logic [BANKS-1:0]                 load_push;
  logic [BANKS-1:0][COUNT_BITS-1:0] count_q;

  assign ld_ready  = ld_ready_q;
  assign ld_accept = ld_valid & ld_ready_q;
  assign ld_bank   = ld_vgpr[BANK_BITS-1:0] + ld_wave[BANK_BITS-1:0] + ld_quarter;

  clock_gate u_load_gate (
    .clk       (clk),
    .enable    (ld_accept),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_bank_q <= ld_bank;
    load_addr_q <= {ld_wave, ld_vgpr};
    load_data_q <= ld_data;
  end

  // A write-back to the same quarter, accepted on the load's own edge or
  // later, is the newer value, so the load entry is dropped. The write-back
  // is compared from its register, one edge after acceptance, when a load
  // taken on that same edge already sits in the load register.
  assign load_overwritten = load_valid_q & wb_push_q[load_bank_q] & (wb_addr == load_addr_q);

  // An operation accepted before the load must not see it. While such an
  // operation still has a read of that quarter pending, the load neither
  // drains nor bypasses.
  always_comb begin
    load_blocked = 1'b0;
    for (int source = 0; source < SOURCES; source++) begin
      load_blocked = load_blocked | (read_pending[source][load_bank_q] & (read_addr[source] == load_addr_q));
    end
    load_blocked = load_blocked & load_after_op_q;
  end

  // The load drains only into an empty queue, with no write-back for that
  // bank waiting in the input register. Write-backs alone can keep two
  // entries queued for as long as they arrive at full rate, so a load that
  // joins a busy queue leaves no room for the next burst. A load held back
  // this way raises the stall, which frees the bank.
  assign load_drain = load_valid_q & (count_q[load_bank_q] == '0) & ~wb_push_q[load_bank_q] & ~load_blocked;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      load_push[bank] = load_drain & (load_bank_q == BANK_BITS'(bank));
    end
  end

  always_comb begin
    if (load_valid_q) begin
      load_valid_next = ~load_drain & ~load_overwritten;
    end else begin
      load_valid_next = ld_accept;
    end
    if (ld_accept) begin
      load_wait_next = '0;
    end else if (load_wait_q == WAIT_BITS'(LOAD_STALL_WAIT)) begin
      load_wait_next = load_wait_q;
    end else begin
      load_wait_next = load_wait_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid_q    <= 1'b0;
      ld_ready_q      <= 1'b0;
      load_after_op_q <= 1'b0;
      load_wait_q     <= '0;
    end else begin
      load_valid_q <= load_valid_next;
      ld_ready_q   <= ~load_valid_next;
      load_wait_q  <= load_wait_next;
      if (ld_accept) begin
        load_after_op_q <= decode_valid | (|read_pending);
      end else if (decode_valid) begin
        load_after_op_q <= 1'b0;
      end
    end
  end

  assign stall_request = load_valid_next & (load_wait_next == WAIT_BITS'(LOAD_STALL_WAIT));

  // ===========================================================================
  // Queues
  // ===========================================================================

  // Each bank's queue is a ring of three entries. A load enters only an
  // empty queue, so it restarts the ring at entry 0 and only that entry has a
  // path from the load register.
  localparam logic [QUEUE_DEPTH-1:0] FIRST_ENTRY = QUEUE_DEPTH'(1);

  logic [BANKS-1:0][QUEUE_DEPTH-1:0]                   head_q;
  logic [BANKS-1:0]                                    ready_q;
  logic [BANKS-1:0][COUNT_BITS-1:0]                    count_next;
  logic [BANKS-1:0][QUEUE_DEPTH-1:0]                   wb_slot;
  logic [BANKS-1:0][QUEUE_DEPTH-1:0]                   entry_clk;
  logic [BANKS-1:0][QUEUE_DEPTH-1:0][ADDR_BITS-1:0]    entry_addr_q;
  logic [BANKS-1:0][QUEUE_DEPTH-1:0][QUARTER_BITS-1:0] entry_data_q;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      wb_slot[bank]    = {QUEUE_DEPTH{wb_push_q[bank]}} & advance(head_q[bank], count_q[bank]);
      count_next[bank] = count_q[bank] + COUNT_BITS'(load_push[bank]) + COUNT_BITS'(wb_push_q[bank]) - COUNT_BITS'(queue_pop[bank]);
    end
  end

  // The ready flag repeats count_q != 0 as a register, because it starts
  // the bank grant.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q  <= {BANKS{FIRST_ENTRY}};
      count_q <= '0;
      ready_q <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (load_push[bank]) begin
          head_q[bank] <= FIRST_ENTRY;
        end else if (queue_pop[bank]) begin
          head_q[bank] <= advance(head_q[bank], COUNT_BITS'(1));
        end
        count_q[bank] <= count_next[bank];
        ready_q[bank] <= count_next[bank] != '0;
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
      logic                    entry_load;
      logic [ADDR_BITS-1:0]    addr_q;
      logic [QUARTER_BITS-1:0] data_q;

      if (entry == 0) begin : g_load_path
        assign entry_load = load_push[bank];

        always_ff @(posedge entry_clk[bank][entry]) begin
          addr_q <= load_push[bank] ? load_addr_q : wb_addr;
          data_q <= load_push[bank] ? load_data_q : wb_data_q;
        end
      end else begin : g_write_back_path
        assign entry_load = 1'b0;

        always_ff @(posedge entry_clk[bank][entry]) begin
          addr_q <= wb_addr;
          data_q <= wb_data_q;
        end
      end

      clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (entry_load | wb_slot[bank][entry]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk[bank][entry])
      );

      assign entry_addr_q[bank][entry] = addr_q;
      assign entry_data_q[bank][entry] = data_q;
    end
  end

  // ===========================================================================
  // Queue head
  // ===========================================================================

  // A write-back in the input register already counts as queued, so the
  // bank is granted to it exactly as without the register. Into an empty
  // queue it is written straight from the register.
  logic [BANKS-1:0] head_from_register;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      head_from_register[bank] = wb_push_q[bank] & ~ready_q[bank];
      queue_ready[bank]        = ready_q[bank] | wb_push_q[bank];
      queue_head_addr[bank]    = {ADDR_BITS{head_from_register[bank]}} & wb_addr;
      queue_head_data[bank]    = {QUARTER_BITS{head_from_register[bank]}} & wb_data_q;
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        queue_head_addr[bank] = queue_head_addr[bank] | ({ADDR_BITS{head_q[bank][entry] & ~head_from_register[bank]}} & entry_addr_q[bank][entry]);
        queue_head_data[bank] = queue_head_data[bank] | ({QUARTER_BITS{head_q[bank][entry] & ~head_from_register[bank]}} & entry_data_q[bank][entry]);
      end
    end
  end

  // ===========================================================================
  // Bypass
  // ===========================================================================

  // The match is made for every source while the grant settles, and the
  // granted source's choice is registered with the read. The chosen entry
  // stays in place for the next cycle, because its bank did not write.
  localparam int BYPASS_WAYS = QUEUE_DEPTH + 1;
  localparam int LOAD_WAY    = QUEUE_DEPTH;

  logic [BANKS-1:0][SOURCES-1:0][BYPASS_WAYS-1:0] source_choice;
  logic [BANKS-1:0][BYPASS_WAYS-1:0]              read_choice;
  logic [BANKS-1:0][BYPASS_WAYS-1:0]              choice_q;
  logic [BANKS-1:0][QUEUE_DEPTH-1:0]              age_position;
  logic                                           age_found;
  logic                                           load_match;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int source = 0; source < SOURCES; source++) begin
        source_choice[bank][source] = '0;
        age_found = 1'b0;
        for (int age = QUEUE_DEPTH - 1; age >= 0; age--) begin
          age_position[bank] = advance(head_q[bank], COUNT_BITS'(age));
          for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
            if (!age_found && age_position[bank][entry] && count_q[bank] > COUNT_BITS'(age) && entry_addr_q[bank][entry] == read_addr[source]) begin
              source_choice[bank][source][entry] = 1'b1;
              age_found = 1'b1;
            end
          end
        end
        load_match = load_valid_q & ~load_after_op_q & (load_bank_q == BANK_BITS'(bank)) & (load_addr_q == read_addr[source]);
        if (load_match) begin
          source_choice[bank][source] = BYPASS_WAYS'(1) << LOAD_WAY;
        end
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_choice[bank] = '0;
      for (int source = 0; source < SOURCES; source++) begin
        read_choice[bank] = read_choice[bank] | ({BYPASS_WAYS{read_grant[bank][source]}} & source_choice[bank][source]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_q <= '0;
    end else begin
      choice_q <= read_choice;
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bypass_hit[bank]  = |choice_q[bank];
      bypass_data[bank] = {QUARTER_BITS{choice_q[bank][LOAD_WAY]}} & load_data_q;
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        bypass_data[bank] = bypass_data[bank] | ({QUARTER_BITS{choice_q[bank][entry]}} & entry_data_q[bank][entry]);
      end
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_check
    a_queue_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
      (3'(count_q[bank]) + 3'(load_push[bank]) + 3'(wb_push_q[bank]) - 3'(queue_pop[bank])) <= 3'(QUEUE_DEPTH));
  end

endmodule
