`timescale 1ns/1ps

// One picture with its metadata words sent far behind its pixel words
module late_metadata_tb;

  localparam string CASE_FOLDER = "tests/cases/w48/";
  localparam int MBS = 12;
  localparam int WORDS = 576;
  localparam int LATE_CYCLES = 2000;
  localparam int CYCLE_LIMIT = 200000;
  localparam realtime SKEW = 0.5;

  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;
  logic        pix_valid;
  logic        pix_ready;
  logic [63:0] pix_data;
  logic        meta_valid;
  logic        meta_ready;
  logic [31:0] meta_data;
  logic        fbw_valid;
  logic        fbw_ready;
  logic [31:0] fbw_addr;
  logic [63:0] fbw_data;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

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
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(9.433 / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.1;
    forever #10.0 pclk = ~pclk;
  end

  // Case data
  string       case_files [4] = '{"cfg.hex", "meta.hex", "pix.hex", "exp.hex"};
  logic [31:0] cfg_mem [8];
  logic [31:0] meta_mem [MBS];
  logic [63:0] pix_mem [48 * MBS];
  logic [95:0] exp_mem [WORDS];
  logic [63:0] expected [logic [31:0]];
  bit          written [logic [31:0]];

  int errors;
  int cycle;
  int words_written;
  int meta_taken;
  int pix_taken;

  function automatic void fail(string reason);
    errors++;
    if (errors <= 10) $display("LATE FAIL: %s (at %0t ps)", reason, $time);
  endfunction

  // Write port, always ready
  always @(posedge clk) begin
    cycle++;
    if (rst_n && fbw_valid && fbw_ready) begin
      if (!expected.exists(fbw_addr)) fail($sformatf("write at %08h is no visible word", fbw_addr));
      else if (written.exists(fbw_addr)) fail($sformatf("word at %08h written twice", fbw_addr));
      else if (fbw_data !== expected[fbw_addr])
        fail($sformatf("data at %08h is %016h, expected %016h", fbw_addr, fbw_data, expected[fbw_addr]));
      written[fbw_addr] = 1;
      words_written++;
    end
    if (meta_valid && meta_ready) meta_taken++;
    if (pix_valid && pix_ready) pix_taken++;
  end

  // APB master
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    @(posedge pclk);
    #SKEW;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #SKEW;
    apb_penable = 1'b1;
    do @(posedge pclk); while (!apb_pready);
    rdata = apb_prdata;
    if (apb_pslverr) fail($sformatf("APB transfer at %03h answered apb_pslverr", address));
    #SKEW;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic commit_set();
    logic [31:0] data;
    for (int r = 0; r < 8; r++) apb_transfer(1, 12'(4 * r), cfg_mem[r], data);
    apb_transfer(1, 12'h020, 32'd1, data);
    for (int i = 0; i < 1000; i++) begin
      apb_transfer(0, 12'h020, 32'd0, data);
      if (!data[0]) return;
    end
    fail("COMMIT.BUSY stayed high");
  endtask

  // Pixel words back to back
  task automatic send_pixels();
    for (int i = 0; i < 48 * MBS; i++) begin
      pix_data = pix_mem[i];
      pix_valid = 1'b1;
      do @(posedge clk); while (!pix_ready);
      #SKEW;
    end
    pix_valid = 1'b0;
  endtask

  // Every metadata word after the first waits LATE_CYCLES after the one before
  task automatic send_metadata();
    for (int m = 0; m < MBS; m++) begin
      if (m > 0) begin
        meta_valid = 1'b0;
        repeat (LATE_CYCLES) @(posedge clk);
        #SKEW;
      end
      meta_data = meta_mem[m];
      meta_valid = 1'b1;
      do @(posedge clk); while (!meta_ready);
      #SKEW;
    end
    meta_valid = 1'b0;
  endtask

  initial begin
    int descriptor;

    errors = 0;
    cycle = 0;
    words_written = 0;
    meta_taken = 0;
    pix_taken = 0;
    rst_n = 1'b1;
    presetn = 1'b1;
    pix_valid = 1'b0;
    pix_data = '0;
    meta_valid = 1'b0;
    meta_data = '0;
    fbw_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;

    // Case files
    foreach (case_files[i]) begin
      descriptor = $fopen({CASE_FOLDER, case_files[i]}, "r");
      if (descriptor == 0) begin
        $display("LATE FAIL: missing test input %s%s", CASE_FOLDER, case_files[i]);
        $fatal(1, "missing test input");
      end
      $fclose(descriptor);
    end
    $readmemh({CASE_FOLDER, "cfg.hex"}, cfg_mem);
    $readmemh({CASE_FOLDER, "meta.hex"}, meta_mem);
    $readmemh({CASE_FOLDER, "pix.hex"}, pix_mem);
    $readmemh({CASE_FOLDER, "exp.hex"}, exp_mem);
    foreach (exp_mem[i]) expected[exp_mem[i][95:64]] = exp_mem[i][63:0];
    if (expected.size() != WORDS) fail($sformatf("exp.hex holds %0d words, expected %0d", expected.size(), WORDS));

    // Resets
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #100;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (10) @(posedge pclk);

    // Both streams run free, and the run ends once the picture is written
    commit_set();
    fork
      send_pixels();
      send_metadata();
    join_none
    while (words_written < WORDS && cycle < CYCLE_LIMIT && errors == 0) @(posedge clk);
    repeat (200) @(posedge clk);

    if (words_written != WORDS) fail($sformatf("%0d of %0d words written", words_written, WORDS));
    if (meta_taken != MBS) fail($sformatf("%0d of %0d metadata words taken", meta_taken, MBS));
    if (pix_taken != 48 * MBS) fail($sformatf("%0d of %0d pixel words taken", pix_taken, 48 * MBS));
    $display("%0d cycles, %0d words written, %0d metadata and %0d pixel words taken",
             cycle, words_written, meta_taken, pix_taken);
    if (errors == 0) begin
      $display("LATE PASS");
      $display("BENCH PASS");
    end else begin
      $error("LATE FAIL: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
