`timescale 1ns/1ps

// Pass 2's store writes and clock gate, bound into oconee_dbf beside the testbench
module survivor_checks
  import dbf_pkg::*;
(
  input logic        clk,
  input logic        core_rst_n,
  input logic        test_enable,
  input logic        p_start,
  input dbf_slot_t   p_slot,
  input dbf_cfg_t    p_cfg,
  input logic        pass_h_done,
  input logic        clk_pass_h,
  input logic [1:0]  store_write,
  input logic [9:0]  store0_address,
  input logic [9:0]  store1_address
);

  localparam int REPORTED = 10;

  // Run state
  bit  reset_seen;
  int  store_errors;
  int  gate_errors;

  always @(posedge clk) begin
    if (core_rst_n === 1'b0) reset_seen = 1;
  end

  // Slot of pass 2
  bit         slot_open;
  logic [7:0] slot_mx;
  logic [6:0] slot_my;
  logic [7:0] slot_width;
  logic [6:0] slot_height;
  logic [7:0] rows_written [2];
  int         slots;

  // Column word of store k in slot (mx, my): h = 0 (cw = 2mx-1) goes to
  // store 1 and h = 1 (cw = 2mx) to store 0. -1 means none in the picture.
  function automatic int slot_column(int store, int mx, int my, int width, int height);
    int column = (store == 1) ? 2 * mx - 1 : 2 * mx;
    if (my >= height || column < 0 || column >= 2 * width) return -1;
    return column;
  endfunction

  function automatic void store_fail(string reason);
    store_errors++;
    if (store_errors <= REPORTED) begin
      $display("STORE FAIL: %s (at %0.3f ns)", reason, $realtime);
      $error("%s", reason);
    end
  endfunction

  function automatic void gate_fail(string reason);
    gate_errors++;
    if (gate_errors <= REPORTED) begin
      $display("GATE FAIL: %s (at %0.3f ns)", reason, $realtime);
      $error("%s", reason);
    end
  endfunction

  // Every word of the slot's own column words must have been written once.
  function automatic void close_slot();
    int column;
    if (!slot_open) return;
    for (int store = 0; store < 2; store++) begin
      column = slot_column(store, slot_mx, slot_my, slot_width, slot_height);
      if (column >= 0 && rows_written[store] != 8'hFF)
        store_fail($sformatf("slot (%0d, %0d) wrote rows %08b of column word %0d in store %0d, not all eight",
                             slot_mx, slot_my, rows_written[store], column, store));
    end
    slot_open = 0;
  endfunction

  // Store writes
  int writes;

  task automatic check_write(int store, logic [9:0] address);
    int column;
    int landed;
    int row;
    int words;
    string where;

    writes++;
    landed = 2 * int'(address[9:3]) + store;
    row = int'(address[2:0]);
    if (!slot_open) begin
      store_fail($sformatf("store %0d written at word %0d while pass 2 has no slot", store, address));
      return;
    end

    words = 8 * int'(slot_width);
    column = slot_column(store, slot_mx, slot_my, slot_width, slot_height);
    where = $sformatf("store %0d write at word %0d in slot (%0d, %0d) of a %0d x %0d MB picture",
                      store, address, slot_mx, slot_my, slot_width, slot_height);
    if (int'(address) >= words)
      store_fail($sformatf("%s: outside words 0 to %0d, which hold column words 0 to %0d; the slot's column word is %0d",
                           where, words - 1, 2 * int'(slot_width) - 1, 2 * int'(slot_mx) - store));
    else if (column < 0)
      store_fail($sformatf("%s: the slot has no column word of the picture in this store", where));
    else if (landed != column)
      store_fail($sformatf("%s: lands on column word %0d, the slot's is %0d", where, landed, column));
    else if (rows_written[store][row])
      store_fail($sformatf("%s: row %0d written twice", where, 8 + row));
    else
      rows_written[store][row] = 1'b1;
  endtask

  // Values are read at the edge, before any flop behind it moves.
  always @(posedge clk) begin
    if (core_rst_n !== 1'b1) begin
      slot_open = 0;
    end else begin
      if (store_write[0]) check_write(0, store0_address);
      if (store_write[1]) check_write(1, store1_address);
      if (p_start) begin
        close_slot();
        slot_open = 1;
        slot_mx = p_slot.mx;
        slot_my = p_slot.my;
        slot_width = p_cfg.width_mb;
        slot_height = p_cfg.height_mb;
        rows_written = '{8'd0, 8'd0};
        slots++;
      end
    end
  end

  // Gated clock of pass 2. The gate's latch takes its enable while clk is
  // low, so the edge at the end of a cycle ticks only if pass 2 had a slot in
  // that cycle: its start cycle (p_start high, done still high) or a cycle
  // with done low. The clock thus ticks first at the edge that ends the start
  // cycle and last at the edge that raises done, and nowhere else. The RTL
  // also opens the gates while the core is in reset, and scan opens them, so
  // both are allowed.
  longint edges;
  longint ticks;
  longint edge_ticks;
  longint run_edges;
  longint run_ticks;
  longint first_edge;
  longint last_edge;
  longint slot_ticks;
  longint fewest_ticks;
  longint most_ticks;
  bit     has_slot;
  bit     excused;
  bit     counting;

  always @(posedge clk_pass_h) ticks++;

  always @(posedge clk) begin
    has_slot = p_start || pass_h_done === 1'b0;
    excused = core_rst_n !== 1'b1 || test_enable !== 1'b0;
    counting = reset_seen && core_rst_n === 1'b1;
    edges++;
  end

  // The gated clock rises only with clk, so the ticks counted between two
  // falling edges of clk belong to the rising edge between them.
  always @(negedge clk) begin
    bit ticked;
    ticked = ticks != edge_ticks;
    edge_ticks = ticks;
    if (reset_seen) begin
      if (ticked && !has_slot && !excused)
        gate_fail($sformatf("the clock of pass 2 ticked at edge %0d with no slot in pass 2 (done high, no start)", edges));
      if (!ticked && has_slot && !excused)
        gate_fail($sformatf("the clock of pass 2 stopped at edge %0d within a slot", edges));
    end
    if (counting) begin
      run_edges++;
      if (ticked) begin
        run_ticks++;
        if (first_edge == 0) first_edge = edges;
        last_edge = edges;
      end
      if (has_slot && ticked) slot_ticks++;
      if (!has_slot && slot_ticks != 0) begin
        if (fewest_ticks == 0 || slot_ticks < fewest_ticks) fewest_ticks = slot_ticks;
        if (slot_ticks > most_ticks) most_ticks = slot_ticks;
        slot_ticks = 0;
      end
    end
  end

  // Verdicts
  final begin
    longint window;
    close_slot();

    $display("store writes of pass 2 checked: %0d in %0d slots", writes, slots);
    if (writes == 0) store_fail("no store write of pass 2 was seen");
    if (store_errors == 0) $display("STORE PASS: %0d writes, each on its slot's own column word inside the picture", writes);
    else $display("STORE FAIL: %0d violations", store_errors);

    window = last_edge - first_edge + 1;
    if (run_ticks == 0) gate_fail("the clock of pass 2 never ticked after reset");
    else begin
      $display("FIGURE pass_h_gated_pct %0.2f", 100.0 * real'(window - run_ticks) / real'(window));
      $display("FIGURE pass_h_gated_run_pct %0.2f", 100.0 * real'(run_edges - run_ticks) / real'(run_edges));
      $display("pass 2 clock: %0d ticks in %0d edges from its first to its last tick, %0d edges after reset, %0d to %0d ticks a slot",
               run_ticks, window, run_edges, fewest_ticks, most_ticks);
    end
    if (gate_errors == 0) $display("GATE PASS: the clock of pass 2 ticked exactly in its slots");
    else $display("GATE FAIL: %0d violations", gate_errors);
  end

endmodule

bind oconee_dbf survivor_checks u_survivor_checks (
  .clk            (clk),
  .core_rst_n     (core_rst_n),
  .test_enable    (test_enable),
  .p_start        (p_start),
  .p_slot         (p_slot),
  .p_cfg          (p_cfg),
  .pass_h_done    (p_done_h),
  .clk_pass_h     (clk_pass_h),
  .store_write    (st_we[1:0]),
  .store0_address (st_addr[0]),
  .store1_address (st_addr[1])
);
