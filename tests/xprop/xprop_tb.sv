`timescale 1ns/1ps

// No control output unknown after reset, from an all-X start
module xprop_tb;

  localparam realtime CLK_PERIOD = 8.333;
  localparam realtime PCLK_PERIOD = 20.0;
  localparam realtime PCLK_OFFSET = 3.1;
  localparam realtime RESET_LENGTH = 80.0;
  localparam realtime INPUT_DELAY = 1.0;

  // A domain is checked from this rising edge after its reset rises, once
  // its synchroniser has released the logic.
  localparam int RELEASE_EDGES = 3;

  localparam int IDLE_CYCLES = 300;
  localparam int REPORTED = 10;

  // Register addresses
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] SIZE = 12'h004;
  localparam logic [11:0] THRESH = 12'h008;
  localparam logic [11:0] Y_STRIDE = 12'h00C;
  localparam logic [11:0] C_STRIDE = 12'h010;
  localparam logic [11:0] Y_BASE = 12'h014;
  localparam logic [11:0] CB_BASE = 12'h018;
  localparam logic [11:0] CR_BASE = 12'h01C;
  localparam logic [11:0] COMMIT = 12'h020;
  localparam logic [11:0] STATUS = 12'h024;
  localparam logic [11:0] ID = 12'h028;
  localparam logic [11:0] UNLISTED = 12'h100;

  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic pix_valid;
  logic pix_ready;
  logic [63:0] pix_data;
  logic meta_valid;
  logic meta_ready;
  logic [31:0] meta_data;
  logic fbw_valid;
  logic fbw_ready;
  logic [31:0] fbw_addr;
  logic [63:0] fbw_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  oconee_dbf dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_data    (pix_data),
    .meta_valid  (meta_valid),
    .meta_ready  (meta_ready),
    .meta_data   (meta_data),
    .fbw_valid   (fbw_valid),
    .fbw_ready   (fbw_ready),
    .fbw_addr    (fbw_addr),
    .fbw_data    (fbw_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks, asynchronous to each other
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_OFFSET);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // Rising edges since each reset was last released
  int core_edges;
  int apb_edges;
  bit core_released;
  bit apb_released;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_edges <= 0;
    end else if (core_released && core_edges < RELEASE_EDGES) begin
      core_edges <= core_edges + 1;
    end
  end

  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_edges <= 0;
    end else if (apb_released && apb_edges < RELEASE_EDGES) begin
      apb_edges <= apb_edges + 1;
    end
  end

  // Control outputs of each domain, sampled at its falling edge. Chains 0 to
  // 6 end on clk flops and chain 7 on a pclk flop.
  int unknowns;
  int core_samples;
  int apb_samples;

  task automatic report_unknown(string name, string value);
    if (unknowns < REPORTED) begin
      $display("%t: %s is unknown (%s)", $realtime, name, value);
    end
    unknowns++;
  endtask

  always @(negedge clk) begin
    if (rst_n === 1'b1 && core_edges >= RELEASE_EDGES) begin
      core_samples++;
      if ($isunknown(pix_ready)) report_unknown("pix_ready", $sformatf("%b", pix_ready));
      if ($isunknown(meta_ready)) report_unknown("meta_ready", $sformatf("%b", meta_ready));
      if ($isunknown(fbw_valid)) report_unknown("fbw_valid", $sformatf("%b", fbw_valid));
      if ($isunknown(scan_out[6:0])) report_unknown("scan_out[6:0]", $sformatf("%b", scan_out[6:0]));
    end
  end

  always @(negedge pclk) begin
    if (presetn === 1'b1 && apb_edges >= RELEASE_EDGES) begin
      apb_samples++;
      if ($isunknown(apb_pready)) report_unknown("apb_pready", $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", $sformatf("%b", apb_pslverr));
      if ($isunknown(apb_prdata)) report_unknown("apb_prdata", $sformatf("%b", apb_prdata));
      if ($isunknown(scan_out[7])) report_unknown("scan_out[7]", $sformatf("%b", scan_out[7]));
    end
  end

  // APB reads, each checked against the register's reset value
  int read_errors;
  int reads;

  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected, input logic error_expected,
                          input bit check_value);
    logic ready;
    logic [31:0] data;
    logic error;
    int waits;

    @(negedge pclk);
    #(INPUT_DELAY);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    #(INPUT_DELAY);
    apb_penable = 1'b1;

    // Outputs are read just ahead of the rising edge that ends the access.
    waits = 0;
    forever begin
      #(PCLK_PERIOD / 2 - 2 * INPUT_DELAY);
      ready = apb_pready;
      data = apb_prdata;
      error = apb_pslverr;
      @(posedge pclk);
      if (ready === 1'b1 || waits == 16) begin
        break;
      end
      waits++;
      @(negedge pclk);
      #(INPUT_DELAY);
    end

    reads++;
    if (ready !== 1'b1) begin
      $display("%t: read of 0x%03h never ended, apb_pready %b", $realtime, address, ready);
      read_errors++;
    end else if (error !== error_expected || (check_value && data !== expected)) begin
      $display("%t: read of 0x%03h gave 0x%08h, pslverr %b, expected 0x%08h, pslverr %b",
               $realtime, address, data, error, expected, error_expected);
      read_errors++;
    end

    @(negedge pclk);
    #(INPUT_DELAY);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = 12'd0;
  endtask

  task automatic read_registers();
    apb_read(ID, 32'h0DBF_0400, 1'b0, 1'b1);
    apb_read(CTRL, 32'h0000_0003, 1'b0, 1'b1);
    apb_read(SIZE, 32'h0438_0780, 1'b0, 1'b1);
    apb_read(THRESH, 32'h0010_0602, 1'b0, 1'b1);
    apb_read(Y_STRIDE, 32'h0000_0780, 1'b0, 1'b1);
    apb_read(C_STRIDE, 32'h0000_03C0, 1'b0, 1'b1);
    apb_read(Y_BASE, 32'd0, 1'b0, 1'b1);
    apb_read(CB_BASE, 32'd0, 1'b0, 1'b1);
    apb_read(CR_BASE, 32'd0, 1'b0, 1'b1);
    apb_read(COMMIT, 32'd0, 1'b0, 1'b1);
    apb_read(STATUS, 32'd0, 1'b0, 1'b0);
    apb_read(UNLISTED, 32'd0, 1'b1, 1'b1);
  endtask

  // The write port's ready stays low after the first reset, since a high
  // ready would load fbw_valid and hide a missing reset. Later it moves
  // between known values.
  int unsigned state;
  bit ready_moves;

  always @(negedge clk) begin
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    fbw_ready <= #(INPUT_DELAY) ready_moves & state[3] & state[7];
  end

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic core_reset();
    @(negedge clk);
    #(INPUT_DELAY);
    core_released = 1'b0;
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    core_released = 1'b1;
  endtask

  task automatic apb_reset();
    @(negedge pclk);
    #(INPUT_DELAY);
    apb_released = 1'b0;
    presetn = 1'b0;
    #(RESET_LENGTH);
    presetn = 1'b1;
    apb_released = 1'b1;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    unknowns = 0;
    core_samples = 0;
    apb_samples = 0;
    read_errors = 0;
    reads = 0;
    state = 32'h1234_5679;
    ready_moves = 1'b0;

    // Idle inputs, functional mode, resets not yet asserted
    core_released = 1'b0;
    apb_released = 1'b0;
    rst_n = 1'b1;
    presetn = 1'b1;
    pix_valid = 1'b0;
    pix_data = 64'd0;
    meta_valid = 1'b0;
    meta_data = 32'd0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;

    // Both resets together at their minimum length
    #(2 * PCLK_PERIOD + 7.3);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;
    core_released = 1'b1;
    apb_released = 1'b1;
    idle(20);
    read_registers();
    idle(IDLE_CYCLES);
    ready_moves = 1'b1;

    // Core reset alone, with APB reads around it
    fork
      core_reset();
      read_registers();
    join
    idle(IDLE_CYCLES / 2);

    // APB reset alone
    apb_reset();
    read_registers();
    idle(IDLE_CYCLES / 2);

    $display("%0d core samples, %0d APB samples, %0d reads, %0d unknown outputs, %0d read errors",
             core_samples, apb_samples, reads, unknowns, read_errors);
    if (unknowns || read_errors || !core_samples || !apb_samples) begin
      $display("XPROP FAIL");
      $error("control outputs unknown after reset");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
