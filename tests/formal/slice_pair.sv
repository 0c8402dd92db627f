// ===========================================================================
// slice_pair.sv: original and mutated slice under legal traffic
// ===========================================================================

// Macro pins of one copy, as the preparation script names them
`define MACRO_PINS(copy, n) \
    .macro``n``_clk (macro_clk[copy][n]), .macro``n``_ce_in (macro_ce[copy][n]), \
    .macro``n``_we_in (macro_we[copy][n]), .macro``n``_addr_in (macro_addr[copy][n]), \
    .macro``n``_wd_in (macro_write[copy][n]), .macro``n``_rd_out (macro_read[n])

// Internal nets that the preparation script exposes on both copies
`define PROBES(copy) \
    .probe_count_q (count_q[copy]), .probe_head_q (head_q[copy]), .probe_choice_q (choice_q[copy]), \
    .probe_wb_push_q (wb_push_q[copy]), .probe_wb_slot (wb_slot[copy]), .probe_load_push (load_push[copy]), \
    .probe_read_grant (read_grant[copy]), .probe_load_addr_q (load_addr_q[copy]), \
    .probe_load_data_q (load_data_q[copy]), .probe_wb_addr (wb_addr[copy]), .probe_wb_data_q (wb_data_q[copy]), \
    .probe_entry_addr_q (entry_addr_q[copy]), .probe_entry_data_q (entry_data_q[copy])

`define SLICE_MACROS(copy) \
    `MACRO_PINS(copy, 0), `MACRO_PINS(copy, 1), `MACRO_PINS(copy, 2), `MACRO_PINS(copy, 3), \
    `MACRO_PINS(copy, 4), `MACRO_PINS(copy, 5), `MACRO_PINS(copy, 6), `MACRO_PINS(copy, 7)

module slice_pair;

  // ---------------------------------------------------------------------------
  // Clock and cycle count
  // ---------------------------------------------------------------------------

  // Each solver step is half a clk period, so rising and falling edges are
  // both seen. Inputs change only at rising edges, as the top drives them.
  logic clk = 1'b0;

  always @($global_clock) clk <= !clk;

  logic [2:0] cycle_q = '0;

  always @(posedge clk) begin
    if (cycle_q != 3'd7) cycle_q <= cycle_q + 3'd1;
  end

  // ---------------------------------------------------------------------------
  // Free inputs, registered at the rising edge
  // ---------------------------------------------------------------------------

  (* anyseq *) logic         rst_n_free;
  (* anyseq *) logic         issue_accept_free;
  (* anyseq *) logic [63:0]  issue_op_free;
  (* anyseq *) logic         wb_valid_free;
  (* anyseq *) logic [2:0]   wb_wave_free;
  (* anyseq *) logic [4:0]   wb_vgpr_free;
  (* anyseq *) logic [1:0]   wb_quarter_free;
  (* anyseq *) logic [255:0] wb_data_free;
  (* anyseq *) logic         ld_valid_free;
  (* anyseq *) logic [2:0]   ld_wave_free;
  (* anyseq *) logic [4:0]   ld_vgpr_free;
  (* anyseq *) logic [1:0]   ld_quarter_free;
  (* anyseq *) logic [255:0] ld_data_free;
  (* anyseq *) logic         ldsd_valid_free;
  (* anyseq *) logic [31:0]  ldsd_data_free;
  (* anyseq *) logic [7:0][127:0] macro_read_free;

  logic         rst_n;
  logic         issue_accept;
  logic [63:0]  issue_op;
  logic         wb_valid;
  logic [2:0]   wb_wave;
  logic [4:0]   wb_vgpr;
  logic [1:0]   wb_quarter;
  logic [255:0] wb_data;
  logic         ld_valid;
  logic [2:0]   ld_wave;
  logic [4:0]   ld_vgpr;
  logic [1:0]   ld_quarter;
  logic [255:0] ld_data;
  logic         ldsd_valid;
  logic [31:0]  ldsd_data;
  logic [7:0][127:0] macro_read;

  always @(posedge clk) begin
    rst_n        <= rst_n_free;
    issue_accept <= issue_accept_free;
    issue_op     <= issue_op_free;
    wb_valid     <= wb_valid_free;
    wb_wave      <= wb_wave_free;
    wb_vgpr      <= wb_vgpr_free;
    wb_quarter   <= wb_quarter_free;
    wb_data      <= wb_data_free;
    ld_valid     <= ld_valid_free;
    ld_wave      <= ld_wave_free;
    ld_vgpr      <= ld_vgpr_free;
    ld_quarter   <= ld_quarter_free;
    ld_data      <= ld_data_free;
    ldsd_valid   <= ldsd_valid_free;
    ldsd_data    <= ldsd_data_free;
    macro_read   <= macro_read_free;
  end

  // ---------------------------------------------------------------------------
  // The two slices
  // ---------------------------------------------------------------------------

  logic         issue_stall  [2];
  logic         ld_ready     [2];
  logic         ldsd_req_valid [2];
  logic [11:0]  ldsd_req_addr  [2];
  logic         opnd_valid   [2];
  logic [7:0]   opnd_tag     [2];
  logic [255:0] opnd0_data   [2];
  logic [255:0] opnd1_data   [2];
  logic [255:0] opnd2_data   [2];
  logic         replay_event [2];
  logic [7:0]   scan_out     [2];
  logic [7:0]          macro_clk   [2];
  logic [7:0]          macro_ce    [2];
  logic [7:0]          macro_we    [2];
  logic [7:0][7:0]     macro_addr  [2];
  logic [7:0][127:0]   macro_write [2];

  logic [3:0][1:0]   count_q      [2];
  logic [3:0][2:0]   head_q       [2];
  logic [3:0][3:0]   choice_q     [2];
  logic [3:0]        wb_push_q    [2];
  logic [3:0][2:0]   wb_slot      [2];
  logic [3:0]        load_push    [2];
  logic [3:0][2:0]   read_grant   [2];
  logic [7:0]        load_addr_q  [2];
  logic [255:0]      load_data_q  [2];
  logic [7:0]        wb_addr      [2];
  logic [255:0]      wb_data_q    [2];
  logic [7:0]        entry_addr_q [2];
  logic [255:0]      entry_data_q [2];

  slice_original original (
    .clk (clk), .rst_n (rst_n), .issue_accept (issue_accept), .issue_op (issue_op),
    .issue_stall (issue_stall[0]),
    .wb_valid (wb_valid), .wb_wave (wb_wave), .wb_vgpr (wb_vgpr), .wb_quarter (wb_quarter), .wb_data (wb_data),
    .ld_valid (ld_valid), .ld_wave (ld_wave), .ld_vgpr (ld_vgpr), .ld_quarter (ld_quarter), .ld_data (ld_data),
    .ld_ready (ld_ready[0]),
    .ldsd_req_valid (ldsd_req_valid[0]), .ldsd_req_addr (ldsd_req_addr[0]),
    .ldsd_valid (ldsd_valid), .ldsd_data (ldsd_data),
    .opnd_valid (opnd_valid[0]), .opnd_tag (opnd_tag[0]),
    .opnd0_data (opnd0_data[0]), .opnd1_data (opnd1_data[0]), .opnd2_data (opnd2_data[0]),
    .replay_event (replay_event[0]),
    .scan_en (1'b0), .scan_in (8'h00), .scan_out (scan_out[0]),
    `PROBES(0),
    `SLICE_MACROS(0)
  );

  slice_mutant mutant (
    .clk (clk), .rst_n (rst_n), .issue_accept (issue_accept), .issue_op (issue_op),
    .issue_stall (issue_stall[1]),
    .wb_valid (wb_valid), .wb_wave (wb_wave), .wb_vgpr (wb_vgpr), .wb_quarter (wb_quarter), .wb_data (wb_data),
    .ld_valid (ld_valid), .ld_wave (ld_wave), .ld_vgpr (ld_vgpr), .ld_quarter (ld_quarter), .ld_data (ld_data),
    .ld_ready (ld_ready[1]),
    .ldsd_req_valid (ldsd_req_valid[1]), .ldsd_req_addr (ldsd_req_addr[1]),
    .ldsd_valid (ldsd_valid), .ldsd_data (ldsd_data),
    .opnd_valid (opnd_valid[1]), .opnd_tag (opnd_tag[1]),
    .opnd0_data (opnd0_data[1]), .opnd1_data (opnd1_data[1]), .opnd2_data (opnd2_data[1]),
    .replay_event (replay_event[1]),
    .scan_en (1'b0), .scan_in (8'h00), .scan_out (scan_out[1]),
    `PROBES(1),
    `SLICE_MACROS(1)
  );

  // ---------------------------------------------------------------------------
  // Legal traffic
  // ---------------------------------------------------------------------------

  // Reset is held for the first four edges and may come again at any edge.
  always @* begin
    if (cycle_q < 3'd4) assume (!rst_n);
  end

  // Issue: the top's issue_ready, one operation in four edges and none after
  // a stall cycle. The LDS hold only removes further cycles.
  logic       issue_ready_q;
  logic [1:0] accept_history_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_ready_q    <= 1'b0;
      accept_history_q <= '0;
    end else begin
      issue_ready_q    <= !issue_accept && !(|accept_history_q) && !issue_stall[0];
      accept_history_q <= {accept_history_q[0], issue_accept};
    end
  end

  always @* assume (!issue_accept || issue_ready_q);

  // Write-backs: a register as four quarters in quarter order on consecutive
  // edges, registers back to back or apart. A register cut by a reset may
  // resume at any quarter at the first edge out of reset, which the slice
  // ignores.
  logic       burst_q;
  logic [1:0] burst_quarter_q;
  logic [2:0] burst_wave_q;
  logic [4:0] burst_vgpr_q;
  logic       reset_seen_q;

  always @(posedge clk) begin
    reset_seen_q <= !rst_n;
    if (!rst_n) begin
      burst_q <= 1'b0;
    end else if (wb_valid) begin
      burst_q         <= wb_quarter != 2'd3;
      burst_quarter_q <= wb_quarter + 2'd1;
      burst_wave_q    <= wb_wave;
      burst_vgpr_q    <= wb_vgpr;
    end else begin
      burst_q <= 1'b0;
    end
  end

  always @* begin
    if (rst_n && burst_q) begin
      assume (wb_valid && wb_quarter == burst_quarter_q && wb_wave == burst_wave_q && wb_vgpr == burst_vgpr_q);
    end else if (rst_n && !reset_seen_q && wb_valid) begin
      assume (wb_quarter == 2'd0);
    end
  end

  // Load returns: held with the same fields until the slice takes them.
  logic         ld_held_q;
  logic [2:0]   ld_wave_q;
  logic [4:0]   ld_vgpr_q;
  logic [1:0]   ld_quarter_q;
  logic [255:0] ld_data_q;

  always @(posedge clk) begin
    ld_held_q    <= rst_n && ld_valid && !ld_ready[0];
    ld_wave_q    <= ld_wave;
    ld_vgpr_q    <= ld_vgpr;
    ld_quarter_q <= ld_quarter;
    ld_data_q    <= ld_data;
  end

  always @* begin
    if (rst_n && ld_held_q) begin
      assume (ld_valid && ld_wave == ld_wave_q && ld_vgpr == ld_vgpr_q && ld_quarter == ld_quarter_q && ld_data == ld_data_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Lemma
  // ---------------------------------------------------------------------------

  // In the original, a full write queue meets neither a write-back waiting
  // in the input register nor a read grant of its bank, and a queue entry is
  // loaded only while it is free and not the registered bypass choice. The
  // lemma stage proves this and the equal stage assumes it. The reach stage
  // shows that legal traffic fills every queue and delivers operands.
  function automatic [2:0] queued_entries(input [2:0] head, input [1:0] count);
    reg [2:0] position;
    reg [2:0] queued;
    position = head;
    queued   = 3'b000;
    for (int age = 0; age < 3; age++) begin
      if (age < count) queued = queued | position;
      position = {position[1:0], position[2]};
    end
    queued_entries = queued;
  endfunction

  logic [3:0][2:0] entry_load;

  for (genvar bank = 0; bank < 4; bank++) begin : g_lemma
    logic       full;
    logic       write_into_full;
    logic       read_from_full;
    logic       load_into_live;

    assign entry_load[bank] = wb_slot[0][bank] | {2'b00, load_push[0][bank]};
    assign full             = count_q[0][bank] == 2'd3;
    assign write_into_full  = full && wb_push_q[0][bank];
    assign read_from_full   = full && read_grant[0][bank] != '0;
    assign load_into_live   = (entry_load[bank] & (queued_entries(head_q[0][bank], count_q[0][bank]) | choice_q[0][bank][2:0])) != '0;

    always @* begin
      if (cycle_q >= 3'd2) begin
`ifdef STAGE_REACH
        cover (full);
`elsif STAGE_LEMMA
        assert (!write_into_full);
        assert (!read_from_full);
        assert (!load_into_live);
`else
        assume (!write_into_full);
        assume (!read_from_full);
        assume (!load_into_live);
`endif
      end
    end
  end

`ifdef STAGE_REACH
  always @* cover (opnd_valid[0]);
`endif

`ifdef STAGE_EQUAL

  // ---------------------------------------------------------------------------
  // Equal outputs
  // ---------------------------------------------------------------------------

  // Compared while clk is low, which is what every flop and the macros sample
  // at the next rising edge. Operand data and tag are undefined until the
  // first quarter is sent. A macro's address matters only while it is
  // enabled and its write data only while it writes.
  logic sent_q = 1'b0;

  always @(posedge clk) begin
    if (rst_n && opnd_valid[0]) sent_q <= 1'b1;
  end

  always @* assert (macro_clk[0] == macro_clk[1]);

  always @* begin
    if (!clk && cycle_q >= 3'd2) begin
      assert (issue_stall[0] == issue_stall[1]);
      assert (ld_ready[0] == ld_ready[1]);
      assert (ldsd_req_valid[0] == ldsd_req_valid[1]);
      assert (!ldsd_req_valid[0] || ldsd_req_addr[0] == ldsd_req_addr[1]);
      assert (opnd_valid[0] == opnd_valid[1]);
      assert (replay_event[0] == replay_event[1]);
      assert (scan_out[0] == scan_out[1]);
      if (sent_q || opnd_valid[0]) begin
        assert (opnd_tag[0] == opnd_tag[1]);
        assert (opnd0_data[0] == opnd0_data[1]);
        assert (opnd1_data[0] == opnd1_data[1]);
        assert (opnd2_data[0] == opnd2_data[1]);
      end
    end
  end

  for (genvar macro = 0; macro < 8; macro++) begin : g_macro
    always @* begin
      if (!clk && cycle_q >= 3'd2) begin
        assert (macro_ce[0][macro] == macro_ce[1][macro]);
        if (macro_ce[0][macro]) begin
          assert (macro_we[0][macro] == macro_we[1][macro]);
          assert (macro_addr[0][macro] == macro_addr[1][macro]);
          if (macro_we[0][macro]) assert (macro_write[0][macro] == macro_write[1][macro]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Relation for the entry clock mutant
  // ---------------------------------------------------------------------------

`ifdef MUTANT_SLICE_ENTRY_CLOCK
  // The mutated entry 0 of bank 0 is loaded at the falling edge. From there
  // to the next rising edge it holds what the original's entry takes at that
  // edge, and otherwise the same value. Asserting this gives the solver the
  // relation between the two copies, which no single net of either holds.
  logic [7:0]   shadow_addr;
  logic [255:0] shadow_data;

  always @* begin
    shadow_addr = entry_addr_q[0];
    shadow_data = entry_data_q[0];
    if (!clk && entry_load[0][0]) begin
      shadow_addr = load_push[0][0] ? load_addr_q[0] : wb_addr[0];
      shadow_data = load_push[0][0] ? load_data_q[0] : wb_data_q[0];
    end
    assert (entry_addr_q[1] == shadow_addr);
    assert (entry_data_q[1] == shadow_data);
  end
`endif

`endif

endmodule
