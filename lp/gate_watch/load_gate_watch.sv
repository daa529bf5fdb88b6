`timescale 1ns/1ps

// Ticks of every load gate, bound into dbf_load_gate beside the testbench

package load_gate_watch_pkg;

  localparam int REPORTED = 5;

  // Totals of each gate, in the order the gates start
  string  names [$];
  longint edges [$];
  longint ticks [$];
  longint loads [$];
  longint closed [$];
  longint extra [$];
  longint missing [$];
  longint missing_at_loads [$];
  longint unslotted [$];
  int     stuck_gates;
  int     reported;

  function automatic int add(string name);
    names.push_back(name);
    edges.push_back(0);
    ticks.push_back(0);
    loads.push_back(0);
    closed.push_back(0);
    extra.push_back(0);
    missing.push_back(0);
    missing_at_loads.push_back(0);
    unslotted.push_back(0);
    return names.size() - 1;
  endfunction

  function automatic void report(string reason);
    reported++;
    if (reported <= REPORTED) begin
      $display("LOAD GATE WATCH FAIL: %s (at %0.3f ns)", reason, $realtime);
      $error("%s", reason);
    end
  endfunction

  // Scope that holds a path, and a path's bank, with every index and every
  // number that ends a name starred (u_top_store*, g_save[*])
  function automatic string parent(string path);
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") return path.substr(0, i - 1);
    end
    return path;
  endfunction

  function automatic string bank(string path);
    string result;
    bit    in_index;
    result = "";
    in_index = 0;
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "[") begin
        in_index = 1;
        result = {result, "[*]"};
      end else if (path[i] == "]") begin
        in_index = 0;
      end else if (in_index) begin
        continue;
      end else if (path[i] >= "0" && path[i] <= "9" && i > 0 && path[i - 1] != "[") begin
        int last;
        last = i;
        while (last + 1 < path.len() && path[last + 1] >= "0" && path[last + 1] <= "9") last++;
        if (last + 1 == path.len() || path[last + 1] == ".") begin
          result = {result, "*"};
          i = last;
        end else begin
          result = {result, string'(path[i])};
        end
      end else begin
        result = {result, string'(path[i])};
      end
    end
    return result;
  endfunction

endpackage

module load_gate_watch
  import load_gate_watch_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic slot,
  input logic load,
  input logic test_enable,
  input logic gclk
);

  int    gate;
  string path;
  string stuck;

  // Mutants of the enable, one gate a run
  initial begin
    path = parent($sformatf("%m"));
    gate = add(path);
    if ($value$plusargs("load_gate_stuck_at_1=%s", stuck) && stuck == path) begin
      $display("LOAD GATE STUCK: the enable of %s is held at 1", path);
      stuck_gates++;
      force u_gate.enable = 1'b1;
    end
    if ($value$plusargs("load_gate_stuck_at_0=%s", stuck) && stuck == path) begin
      $display("LOAD GATE STUCK: the enable of %s is held at 0", path);
      stuck_gates++;
      force u_gate.enable = 1'b0;
    end
  end

  longint ticks_now;
  longint ticks_seen;

  always @(posedge gclk) ticks_now++;

  // What the gate must do at this edge, from the values just before it.
  // They are taken as sampled before the edge's time step, because the bench
  // raises test_mode in the time step of a pclk edge.
  bit reset_seen;
  bit loading;
  bit load_alone;
  bit in_reset;
  bit in_test;

  always @(posedge clk) begin
    if ($sampled(rst_n) === 1'b0) reset_seen = 1;
    loading = ($sampled(slot) & $sampled(load)) !== 1'b0;
    load_alone = $sampled(load) === 1'b1 && $sampled(slot) === 1'b0;
    in_reset = $sampled(rst_n) !== 1'b1;
    in_test = $sampled(test_enable) !== 1'b0;
  end

  // The gated clock rises only with clk, so the ticks counted between two
  // falling edges of clk belong to the rising edge between them.
  always @(negedge clk) begin
    bit ticked;
    bit open;
    bit by_load;
    if (reset_seen) begin
      ticked = ticks_now != ticks_seen;
      open = loading || in_reset || in_test;
      by_load = loading && !in_reset && !in_test;
      edges[gate]++;
      if (ticked) ticks[gate]++;
      if (by_load) loads[gate]++;
      if (load_alone && !in_reset && !in_test) unslotted[gate]++;
      if (!open) closed[gate]++;
      if (ticked && !open) begin
        extra[gate]++;
        report($sformatf("%s ticked at its edge %0d with its gate closed (slot & load 0, reset 0, test 0)",
                         path, edges[gate]));
      end
      if (!ticked && open) begin
        missing[gate]++;
        if (by_load) missing_at_loads[gate]++;
        report($sformatf("%s stopped at its edge %0d with its gate open (slot & load %0d, reset %0d, test %0d)",
                         path, edges[gate], loading, in_reset, in_test));
      end

      // A mutant run ends at its first fault outside reset and test, since
      // a register that never loads can hang the bench.
      if (ticked != open && !in_reset && !in_test && $test$plusargs("load_gate_stop")) begin
        $display("LOAD GATE WATCH: the run stops at the first fault of %s outside reset", path);
        $finish;
      end
    end
    ticks_seen = ticks_now;
  end

endmodule

bind dbf_load_gate load_gate_watch u_load_gate_watch (
  .clk         (clk),
  .rst_n       (rst_n),
  .slot        (slot),
  .load        (load),
  .test_enable (test_enable),
  .gclk        (gclk)
);

// Summary by bank and verdict, bound into the top
module load_gate_summary
  import load_gate_watch_pkg::*;
;

  final begin
    string  top;
    string  stuck;
    string  banks [$];
    int     count [string];
    longint sums [string][6];
    int     idle;
    longint outside;
    bit     failed;

    top = parent($sformatf("%m"));
    failed = reported != 0;

    foreach (names[gate]) begin
      string key;
      key = bank(names[gate].substr(top.len() + 1, names[gate].len() - 1));
      if (!count.exists(key)) begin
        banks.push_back(key);
        count[key] = 0;
        sums[key] = '{default: 0};
      end
      count[key]++;
      sums[key][0] += edges[gate];
      sums[key][1] += ticks[gate];
      sums[key][2] += loads[gate];
      sums[key][3] += closed[gate];
      sums[key][4] += extra[gate];
      sums[key][5] += missing[gate];
      if (loads[gate] == 0 || closed[gate] == 0) idle++;
      outside += unslotted[gate];
      if (extra[gate] != 0 || missing[gate] != 0) begin
        $display("LOAD GATE WATCH FAIL: %s: %0d extra, %0d missing (%0d at loads)", names[gate], extra[gate],
                 missing[gate], missing_at_loads[gate]);
      end
    end

    foreach (banks[i]) begin
      $display("LOAD GATE %s: %0d gates, open %0.4f, %0d ticks, %0d loads, %0d edges closed by rule, %0d extra, %0d missing",
               banks[i], count[banks[i]], real'(sums[banks[i]][1]) / real'(sums[banks[i]][0] > 0 ? sums[banks[i]][0] : 1),
               sums[banks[i]][1], sums[banks[i]][2], sums[banks[i]][3], sums[banks[i]][4], sums[banks[i]][5]);
    end
    $display("LOAD GATE %0d gates in %0d banks, %0d of them not both loaded and closed in this run, %0d loads outside a slot",
             names.size(), banks.size(), idle, outside);

    // One line a gate for the totals over every run
    if ($test$plusargs("load_gate_table")) begin
      foreach (names[gate]) begin
        string name;
        name = names[gate].substr(top.len() + 1, names[gate].len() - 1);
        $display("LOAD GATE TABLE %s %s %0d %0d %0d %0d %0d %0d %0d %0d", name, bank(name), edges[gate], ticks[gate],
                 loads[gate], closed[gate], extra[gate], missing[gate], missing_at_loads[gate], unslotted[gate]);
      end
    end

    if (names.size() == 0) begin
      $display("LOAD GATE WATCH FAIL: the design has no load gate");
      failed = 1;
    end
    if (($value$plusargs("load_gate_stuck_at_1=%s", stuck) || $value$plusargs("load_gate_stuck_at_0=%s", stuck))
        && stuck_gates != 1) begin
      $display("LOAD GATE WATCH FAIL: %s is no load gate", stuck);
      failed = 1;
    end
    if (failed) $display("LOAD GATE WATCH FAIL: %0d violations", reported);
    else $display("LOAD GATE WATCH PASS: every load gate ticked exactly where its gate is open");
  end

endmodule

bind oconee_dbf load_gate_summary u_load_gate_summary ();
