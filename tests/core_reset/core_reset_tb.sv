`timescale 1ns/1ps

// Core resets against the committed set, at the lane count of dbf_pkg
module core_reset_tb;

  localparam realtime PCLK_PERIOD = 20.0;
  localparam realtime PCLK_OFFSET = 3.1;
  localparam realtime SKEW = 0.5;
  localparam realtime RESET_LENGTH = 80.0;
  localparam realtime SETUP_RESET_LENGTH = 100.0;

  // The first reset of the resend trials falls in the middle of the
  // handshake, where the first RTL of release 4.0 lost the picture at both lane
  // counts.
  localparam int RESEND_FIRST_HALF_CYCLES = 12;

  localparam int WORDS = 48;
  localparam int TAKE_LIMIT = 4000;
  localparam int WRITE_LIMIT = 3000;
  localparam int BUSY_READ_LIMIT = 200;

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

  // A 16x16 picture, with strides that keep the sets' planes apart
  localparam logic [31:0] PICTURE_SIZE = 32'h0010_0010;
  localparam logic [31:0] LUMA_STRIDE = 32'h0000_0100;
  localparam logic [31:0] CHROMA_STRIDE = 32'h0000_0080;

  // sop, intra, qp 10
  localparam logic [31:0] FIRST_META = 32'h0000_200A;

  // Sets, and NO_SET for a picture that must be dropped
  localparam int SET_A = 0;
  localparam int SET_B = 1;
  localparam int SET_C = 2;
  localparam int NO_SET = 3;
  localparam string SET_NAMES [4] = '{"A", "B", "C", "none"};

  // Trial groups
  typedef enum int {
    GROUP_COMMIT,
    GROUP_SETTLE,
    GROUP_COMMIT_RESEND,
    GROUP_IDLE,
    GROUP_IDLE_RESEND,
    GROUP_PENDING,
    GROUP_WAITING,
    GROUP_BOTH_COMMIT,
    GROUP_BOTH_IDLE,
    GROUP_RETRY_IDLE,
    GROUP_RETRY_COMMIT,
    GROUP_RETRY_RELEASE,
    GROUP_RETRY_RESEND,
    GROUP_RETRY_BOTH
  } group_t;

  // The commit group sweeps rst_n from 0 to 13 clk cycles after the end of
  // the COMMIT write in half cycles, and the settle group goes on to 20
  // cycles, past the point where the set becomes pending.
  localparam int GROUPS = 14;
  localparam string GROUP_NAMES [GROUPS] = '{"commit", "settle", "commit-resend", "idle", "idle-resend", "pending",
                                             "waiting", "both-commit", "both-idle", "retry-idle", "retry-commit",
                                             "retry-release", "retry-resend", "retry-both"};
  localparam int GROUP_TRIALS [GROUPS] = '{27, 14, 96, 16, 96, 16, 41, 27, 4, 20, 32, 36, 32, 8};
  localparam int SETTLE_FIRST_HALF_CYCLES = 27;

  // The retry-commit group sweeps rst_n over the first 8 clk cycles after
  // P in half cycles, with the COMMIT in flight. The retry-release group
  // goes on from 8 to 25 cycles in whole ones, through the fall of the
  // request and past the end of the handshake, which comes at most 10 clk
  // and 6 pclk cycles after P.
  localparam int RETRY_RELEASE_FIRST_CYCLES = 8;

  // Software writes COMMIT back to back until one is taken after the last
  // core reset, at most this many times (8 us).
  localparam int RETRY_LIMIT = 200;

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
  realtime clk_period;
  realtime clk_toggle;
  realtime pclk_toggle;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 8.333;
    clk = 1'b0;
    clk_toggle = 0.0;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
      clk_toggle = $realtime;
    end
  end

  initial begin
    pclk = 1'b0;
    pclk_toggle = 0.0;
    #PCLK_OFFSET;
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
      pclk_toggle = $realtime;
    end
  end

  // A reset or a decoder word never changes on a clock edge.
  function automatic bit near_edge();
    realtime now = $realtime;
    return now - clk_toggle < 0.05 || clk_toggle + clk_period / 2.0 - now < 0.05
        || now - pclk_toggle < 0.05 || pclk_toggle + PCLK_PERIOD / 2.0 - now < 0.05;
  endfunction

  task automatic off_edges();
    while (near_edge()) #0.2;
  endtask

  // Sets and pictures
  function automatic logic [31:0] plane_base(int set, int plane);
    return 32'h1000_0000 * (set + 1) + 32'h0010_0000 * plane;
  endfunction

  // Word i of a picture goes to this address: 16 luma lines of two words,
  // then 8 Cb and 8 Cr lines of one.
  function automatic logic [31:0] word_address(int set, int i);
    if (i < 32) return plane_base(set, 0) + (i / 2) * LUMA_STRIDE + 8 * (i % 2);
    if (i < 40) return plane_base(set, 1) + (i - 32) * CHROMA_STRIDE;
    return plane_base(set, 2) + (i - 40) * CHROMA_STRIDE;
  endfunction

  // Every plane is flat, so the filters leave every pixel as it came.
  function automatic logic [63:0] word_data(logic [7:0] value, int i);
    return {8{value + 8'(i < 32 ? 0 : i < 40 ? 1 : 2)}};
  endfunction

  int word_set [logic [31:0]];
  int word_index [logic [31:0]];

  // Write port, always ready, and the decoder's words taken
  logic [31:0] got_address [$];
  logic [63:0] got_data [$];
  int meta_taken;
  int pix_taken;
  realtime meta_taken_at;
  realtime first_pix_at;

  always @(posedge clk) begin
    if (fbw_valid === 1'b1 && fbw_ready) begin
      got_address.push_back(fbw_addr);
      got_data.push_back(fbw_data);
    end
    if (meta_valid && meta_ready === 1'b1) begin
      meta_taken++;
      meta_taken_at = $realtime;
    end
    if (pix_valid && pix_ready === 1'b1) begin
      if (pix_taken == 0) first_pix_at = $realtime;
      pix_taken++;
    end
  end

  // Failures of the run
  int trials;
  int failed_trials;
  int failed_in_group [GROUPS];
  string first_failure;
  string trial_faults;

  function automatic void fault(string reason);
    if (trial_faults == "") trial_faults = reason;
    else trial_faults = {trial_faults, "; ", reason};
  endfunction

  // APB master
  // A transfer called right behind another starts its setup phase at once,
  // so reads in a loop come every 2 pclk cycles.
  realtime apb_last_end = -100.0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output realtime ended);
    int waits = 0;
    if ($realtime > apb_last_end + SKEW + 0.01) begin
      @(posedge pclk);
      #SKEW;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #SKEW;
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > 100) begin
        fault($sformatf("APB transfer at %03h got no apb_pready", address));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    ended = $realtime;
    if ($isunknown({apb_prdata, apb_pslverr})) fault($sformatf("unknown APB response at %03h", address));
    #SKEW;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_last_end = ended;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output realtime ended);
    logic [31:0] rdata;
    bit error;
    apb_transfer(1'b1, address, data, rdata, error, ended);
    if (error) fault($sformatf("write of %08h to %03h answered apb_pslverr", data, address));
  endtask

  task automatic program_set(int set);
    realtime ended;
    apb_write(CTRL, 32'h0000_0003, ended);
    apb_write(SIZE, PICTURE_SIZE, ended);
    apb_write(THRESH, 32'h0010_0602, ended);
    apb_write(Y_STRIDE, LUMA_STRIDE, ended);
    apb_write(C_STRIDE, CHROMA_STRIDE, ended);
    apb_write(Y_BASE, plane_base(set, 0), ended);
    apb_write(CB_BASE, plane_base(set, 1), ended);
    apb_write(CR_BASE, plane_base(set, 2), ended);
  endtask

  // Reads after the trial's last core reset
  typedef struct {
    realtime ended;
    bit      busy;
    bit      has_core_set;
    bit      core_set;
  } status_read_t;

  status_read_t reads [$];
  bit trial_over;

  task automatic read_commit(output bit busy, output realtime ended);
    logic [31:0] rdata;
    bit error;
    apb_transfer(1'b0, COMMIT, 32'd0, rdata, error, ended);
    if (error) fault("read of COMMIT answered apb_pslverr");
    busy = rdata[0];
    reads.push_back('{ended, rdata[0], 1'b0, 1'b0});
  endtask

  // Software reads COMMIT back to back until BUSY reads 0.
  task automatic wait_not_busy(output realtime ended);
    bit busy;
    int count = 0;
    do begin
      read_commit(busy, ended);
      count++;
    end while (busy && count < BUSY_READ_LIMIT);
    if (busy) fault($sformatf("BUSY still high after %0d reads of COMMIT", count));
  endtask

  task automatic poll_status();
    logic [31:0] rdata;
    bit error;
    realtime ended;
    while (!trial_over) begin
      apb_transfer(1'b0, STATUS, 32'd0, rdata, error, ended);
      if (error) fault("read of STATUS answered apb_pslverr");
      reads.push_back('{ended, rdata[0], 1'b1, rdata[2]});
    end
  endtask

  // Core and APB resets
  int falls;
  realtime last_rise;

  task automatic reset_at(realtime at, bit apb_too, realtime length = RESET_LENGTH);
    if (at > $realtime) #(at - $realtime);
    off_edges();
    rst_n = 1'b0;
    if (apb_too) presetn = 1'b0;
    falls++;
    #length;
    off_edges();
    rst_n = 1'b1;
    presetn = 1'b1;
    last_rise = $realtime;
    reads.delete();
  endtask

  // Decoder: one 16x16 picture, metadata and pixels side by side
  bit decoder_abort;

  task automatic send_picture(logic [7:0] value);
    off_edges();
    fork
      begin
        meta_data = FIRST_META;
        meta_valid = 1'b1;
        do @(posedge clk); while (meta_ready !== 1'b1 && !decoder_abort);
        #SKEW;
        meta_valid = 1'b0;
      end
      begin
        for (int i = 0; i < WORDS && !decoder_abort; i++) begin
          pix_data = word_data(value, i);
          pix_valid = 1'b1;
          do @(posedge clk); while (pix_ready !== 1'b1 && !decoder_abort);
          #SKEW;
        end
        pix_valid = 1'b0;
      end
    join
  endtask

  // Picture outcome
  // The decoder's words must all be taken. A picture that is written must
  // then arrive whole, and one that is dropped must leave the write port
  // quiet for WRITE_LIMIT cycles.
  int first_word;
  int expected_set;
  logic [7:0] picture_value;
  string picture_result;
  bit picture_good;

  task automatic wait_picture();
    int cycles = 0;
    while ((meta_taken < 1 || pix_taken < WORDS) && cycles < TAKE_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    if (meta_taken < 1 || pix_taken < WORDS) begin
      decoder_abort = 1'b1;
      fault($sformatf("the decoder's words were not taken in %0d cycles (%0d metadata, %0d pixel words)",
                      TAKE_LIMIT, meta_taken, pix_taken));
    end
    cycles = 0;
    while (cycles < WRITE_LIMIT && (expected_set == NO_SET || got_address.size() - first_word < WORDS)) begin
      @(posedge clk);
      cycles++;
    end
    repeat (50) @(posedge clk);
    judge_picture();
  endtask

  function automatic void judge_picture();
    int at_set [4] = '{0, 0, 0, 0};
    int stray = 0;
    int twice = 0;
    int wrong = 0;
    bit seen [logic [31:0]];
    string result = "";
    for (int i = first_word; i < got_address.size(); i++) begin
      logic [31:0] address = got_address[i];
      if (!word_set.exists(address)) stray++;
      else begin
        at_set[word_set[address]]++;
        if (seen.exists(address)) twice++;
        seen[address] = 1'b1;
        if (got_data[i] !== word_data(picture_value, word_index[address])) wrong++;
      end
    end
    for (int s = SET_A; s <= SET_C; s++)
      if (at_set[s] > 0) result = {result, result == "" ? "" : ", ", $sformatf("%0d at set %s", at_set[s], SET_NAMES[s])};
    if (stray > 0) result = {result, result == "" ? "" : ", ", $sformatf("%0d at no set's address", stray)};
    if (result == "") result = "no word written";
    else result = {"words: ", result};
    if (twice > 0) result = {result, $sformatf(", %0d written twice", twice)};
    if (wrong > 0) result = {result, $sformatf(", %0d with wrong data", wrong)};
    picture_result = result;
    if (expected_set == NO_SET) picture_good = got_address.size() == first_word;
    else picture_good = at_set[expected_set] == WORDS && seen.size() == WORDS && twice == 0 && wrong == 0
                        && got_address.size() - first_word == WORDS;
  endfunction

  task automatic start_picture(logic [7:0] value, int set);
    first_word = got_address.size();
    expected_set = set;
    picture_value = value;
    meta_taken = 0;
    pix_taken = 0;
    decoder_abort = 1'b0;
  endtask

  // Figures of a trial, from the reads after its last core reset
  realtime busy_good;
  realtime core_set_first;
  bit busy_returned;
  realtime busy_low_at;
  realtime busy_high_again_at;

  function automatic void judge_reads();
    bit low_seen = 1'b0;
    busy_good = -1.0;
    core_set_first = -1.0;
    busy_returned = 1'b0;
    foreach (reads[i]) begin
      if (!reads[i].busy && !low_seen) begin
        low_seen = 1'b1;
        busy_low_at = reads[i].ended;
      end
      if (reads[i].busy && low_seen && !busy_returned) begin
        busy_returned = 1'b1;
        busy_high_again_at = reads[i].ended;
      end
      if (reads[i].busy) busy_good = -1.0;
      else if (busy_good < 0.0) busy_good = reads[i].ended - last_rise;
      if (reads[i].has_core_set && reads[i].core_set && core_set_first < 0.0)
        core_set_first = reads[i].ended - last_rise;
    end
  endfunction

  // Longest figures over the run
  // CORE_SET and the decoder's first words count only in the trials where
  // STATUS is read and the picture offered from the reset on.
  realtime longest_busy;
  realtime longest_core_set;
  realtime longest_meta;
  realtime longest_pix;
  string longest_busy_trial;
  string longest_core_set_trial;
  string longest_meta_trial;
  string longest_pix_trial;
  realtime longest_retry;
  realtime longest_retry_pix;
  string longest_retry_trial;
  string longest_retry_pix_trial;

  function automatic string cycles_text(realtime time_ns);
    return $sformatf("%0.1f ns (%0.1f clk, %0.1f pclk cycles)", time_ns, time_ns / clk_period, time_ns / PCLK_PERIOD);
  endfunction

  // Trial set-up: both resets, set A committed and used by a picture, the
  // core idle
  task automatic set_up(int trial);
    realtime ended;
    trial_faults = "";
    trial_over = 1'b0;
    reset_at($realtime + 1.0, 1'b1, SETUP_RESET_LENGTH);
    falls = 0;
    repeat (4) @(posedge pclk);
    program_set(SET_A);
    apb_write(COMMIT, 32'd1, ended);
    wait_not_busy(ended);
    start_picture(8'(37 * trial + 128), SET_A);
    fork
      send_picture(picture_value);
      wait_picture();
    join
    if (!picture_good) fault($sformatf("the set-up picture with set A gave %s", picture_result));
    apb_write(STATUS, 32'h0000_0012, ended);
    trial_faults = trial_faults == "" ? "" : {"set-up: ", trial_faults};
    reads.delete();
  endtask

  // The decoder sends the picture once COMMIT reads 0, and software reads
  // STATUS until the picture is done.
  task automatic picture_after_busy(int set, logic [7:0] value);
    realtime ended;
    wait_not_busy(ended);
    start_picture(value, set);
    fork
      send_picture(value);
      poll_status();
      begin
        wait_picture();
        trial_over = 1'b1;
      end
    join
  endtask

  // The decoder offers the picture from the trial's second core reset on,
  // or from the first where offer_fall is 1.
  task automatic picture_from_reset(int set, logic [7:0] value, int offer_fall, realtime offer_delay);
    start_picture(value, set);
    fork
      begin
        wait (falls == offer_fall);
        #offer_delay;
        send_picture(value);
      end
      begin
        wait_picture();
        trial_over = 1'b1;
      end
    join
  endtask

  // COMMIT retries
  // A retry is taken in the first transfer whose setup phase starts once
  // BUSY is low. The one in progress when BUSY falls can still be refused,
  // so the taken retry may end 3 pclk cycles after the BUSY bound.
  bit resets_done;
  bit next_sent;
  int retries_refused;
  int retries_early;
  realtime retry_taken_at;
  realtime retry_first_pix;
  string retry_text;

  function automatic realtime set_bound();
    return 16 * clk_period + 8 * PCLK_PERIOD;
  endfunction

  function automatic realtime retry_bound();
    return 16 * clk_period + 14 * PCLK_PERIOD;
  endfunction

  // The picture starts at the clk edge after the core holds the set, and
  // its first pixel word is taken two edges later.
  function automatic realtime first_pix_bound();
    return set_bound() + 3 * clk_period;
  endfunction

  task automatic commit_retries();
    logic [31:0] rdata;
    bit error;
    realtime ended;
    for (int i = 0; i < RETRY_LIMIT; i++) begin
      apb_transfer(1'b1, COMMIT, 32'd1, rdata, error, ended);
      if (error) retries_refused++;
      else if (resets_done) begin
        retry_taken_at = ended;
        break;
      end
      else retries_early++;
    end
  endtask

  // Core reset, or two, with COMMIT retries from the first fall or the
  // first release. The decoder offers a picture from the last fall, which
  // must be written with the set that the core holds: held_set, or the
  // shadows' set where a retry was taken before the last rise. A retry
  // taken later commits the shadows for the next picture.
  task automatic retry_resets(realtime fall, bit apb_too, realtime second_after, bit from_fall, realtime start_after,
                              int held_set, int shadow_set, logic [7:0] value);
    int resets = second_after > 0.0 ? 2 : 1;
    int next_set;
    realtime first_pix;
    realtime ended;

    resets_done = 1'b0;
    next_sent = 1'b0;
    retries_refused = 0;
    retries_early = 0;
    retry_taken_at = -1.0;
    fork
      begin
        reset_at(fall, apb_too);
        if (resets == 2) reset_at(last_rise + second_after, 1'b0);
        resets_done = 1'b1;
      end
      begin
        wait (falls == 1);
        if (from_fall) #start_after;
        else wait (rst_n === 1'b1);
        commit_retries();
      end
      picture_from_reset(held_set, value, resets, 0.0);
    join

    // First picture
    if (!apb_too && retries_early > 0) expected_set = shadow_set;
    judge_picture();
    first_pix = pix_taken > 0 ? first_pix_at - last_rise : -1.0;
    retry_first_pix = first_pix;
    retry_text = $sformatf("first picture %s", picture_result);
    if (first_pix >= 0.0) retry_text = {retry_text, $sformatf(", first pixel word %0.1f clk", first_pix / clk_period)};
    if (retry_taken_at >= 0.0)
      retry_text = {retry_text, $sformatf(", retry taken at %0.1f ns", retry_taken_at - last_rise)};
    retry_text = {retry_text, $sformatf(", %0d refused", retries_refused)};
    if (retries_early > 0) retry_text = {retry_text, $sformatf(", %0d taken before rst_n last rose", retries_early)};
    if (!picture_good) begin
      if (expected_set == NO_SET) fault($sformatf("the first picture must be dropped, it gave %s", picture_result));
      else if (got_address.size() == first_word) fault("first picture dropped, no word written");
      else fault($sformatf("the first picture must be written with set %s, it gave %s", SET_NAMES[expected_set],
                           picture_result));
    end

    // Retry and first pixel word against the bounds
    if (retry_taken_at < 0.0)
      fault($sformatf("no COMMIT taken after rst_n rose in %0d writes, %0d refused", RETRY_LIMIT, retries_refused));
    else if (retry_taken_at - last_rise > retry_bound())
      fault($sformatf("the first COMMIT taken after rst_n rose ended at %0.1f ns, over %0.1f ns",
                      retry_taken_at - last_rise, retry_bound()));
    if (first_pix > first_pix_bound())
      fault($sformatf("first pixel word taken at %0.1f ns after rst_n rose, over %0.1f ns", first_pix,
                      first_pix_bound()));
    if (!apb_too && retry_taken_at >= 0.0 && pix_taken > 0 && first_pix_at > retry_taken_at)
      fault($sformatf("a COMMIT was taken at %0.1f ns, before the first picture's first pixel word at %0.1f ns",
                      retry_taken_at - last_rise, first_pix));
    if (apb_too && (retries_refused > 0 || retries_early > 0))
      fault($sformatf("with nothing committed since the APB reset %0d COMMIT writes were refused and %0d ended in it",
                      retries_refused, retries_early));

    // Next picture, once BUSY reads 0
    // Where the shadows hold the set that the core holds, a next picture
    // could not tell the sets apart, so only BUSY is waited for.
    if (apb_too) return;
    next_set = retry_taken_at >= 0.0 || retries_early > 0 ? shadow_set : held_set;
    next_sent = shadow_set != held_set;
    if (next_sent) picture_after_busy(next_set, value + 8'd101);
    else wait_not_busy(ended);
  endtask

  // One trial
  task automatic run_trial(group_t group, int step, int trial);
    realtime ended;
    realtime commit_end;
    realtime fall;
    string where;
    int half_cycles;
    int start;
    int shadow_set;
    logic [7:0] value = 8'(37 * trial + 16);

    set_up(trial);

    case (group)
      GROUP_COMMIT, GROUP_SETTLE: begin
        half_cycles = group == GROUP_SETTLE ? step + SETTLE_FIRST_HALF_CYCLES : step;
        where = $sformatf("rst_n falls %0.1f clk after P", half_cycles / 2.0);
        program_set(SET_B);
        apb_write(COMMIT, 32'd1, commit_end);
        reset_at(commit_end + half_cycles * clk_period / 2.0, 1'b0);
        picture_after_busy(SET_B, value);
      end

      GROUP_COMMIT_RESEND: begin
        where = $sformatf("second rst_n falls %0.1f clk after the first rises", (step + 1) / 2.0);
        program_set(SET_B);
        apb_write(COMMIT, 32'd1, commit_end);
        reset_at(commit_end + RESEND_FIRST_HALF_CYCLES * clk_period / 2.0, 1'b0);
        reset_at(last_rise + (step + 1) * clk_period / 2.0, 1'b0);
        picture_after_busy(SET_B, value);
      end

      GROUP_IDLE: begin
        where = $sformatf("rst_n falls %0.1f ns after a pclk edge, sop offered %0.0f ns later", 1.3 * step,
                          25.0 * (step % 4));
        @(posedge pclk);
        fall = $realtime + 1.3 * step;
        fork
          begin
            reset_at(fall, 1'b0);
            poll_status();
          end
          picture_from_reset(SET_A, value, 1, 25.0 * (step % 4));
        join
      end

      GROUP_IDLE_RESEND: begin
        where = $sformatf("second rst_n falls %0.1f clk after the first rises", (step + 1) / 2.0);
        @(posedge pclk);
        fall = $realtime + 1.3 * step;
        fork
          begin
            reset_at(fall, 1'b0);
            reset_at(last_rise + (step + 1) * clk_period / 2.0, 1'b0);
            poll_status();
          end
          picture_from_reset(SET_A, value, 2, 0.0);
        join
      end

      GROUP_PENDING: begin
        where = $sformatf("rst_n falls %0.1f clk after BUSY read 0, set B pending", step / 2.0);
        program_set(SET_B);
        apb_write(COMMIT, 32'd1, commit_end);
        wait_not_busy(ended);
        reset_at(ended + step * clk_period / 2.0, 1'b0);
        picture_after_busy(SET_B, value);
      end

      GROUP_WAITING: begin
        where = $sformatf("rst_n falls %0.1f clk after the COMMIT of C, set B pending", step / 2.0);
        program_set(SET_B);
        apb_write(COMMIT, 32'd1, commit_end);
        wait_not_busy(ended);
        program_set(SET_C);
        apb_write(COMMIT, 32'd1, commit_end);
        reset_at(commit_end + step * clk_period / 2.0, 1'b0);
        picture_after_busy(SET_C, value);
      end

      GROUP_BOTH_COMMIT: begin
        where = $sformatf("rst_n and presetn fall %0.1f clk after P", step / 2.0);
        program_set(SET_B);
        apb_write(COMMIT, 32'd1, commit_end);
        fork
          begin
            reset_at(commit_end + step * clk_period / 2.0, 1'b1);
            poll_status();
          end
          picture_from_reset(NO_SET, value, 1, 0.0);
        join
      end

      GROUP_BOTH_IDLE: begin
        where = $sformatf("rst_n and presetn fall %0.1f ns after a pclk edge", 5.3 * step);
        @(posedge pclk);
        fall = $realtime + 5.3 * step;
        fork
          begin
            reset_at(fall, 1'b1);
            poll_status();
          end
          picture_from_reset(NO_SET, value, 1, 0.0);
        join
      end

      GROUP_RETRY_IDLE: begin
        start = step % 5;
        shadow_set = step % 10 >= 5 ? SET_B : SET_A;
        if (shadow_set == SET_B) program_set(SET_B);
        @(posedge pclk);
        fall = $realtime + 1.3 * step;
        where = $sformatf("rst_n falls %0.1f ns after a pclk edge, retries %s, shadows %s", 1.3 * step,
                          start < 4 ? $sformatf("from %0d ns after the fall", 20 * start) : "from the release",
                          SET_NAMES[shadow_set]);
        retry_resets(fall, 1'b0, 0.0, start < 4, 20.0 * start, SET_A, shadow_set, value);
      end

      GROUP_RETRY_COMMIT, GROUP_RETRY_RELEASE: begin
        half_cycles = group == GROUP_RETRY_COMMIT ? step / 2 : 2 * (step / 2 + RETRY_RELEASE_FIRST_CYCLES);
        where = $sformatf("rst_n falls %0.1f clk after P, retries from the %s", half_cycles / 2.0,
                          step % 2 == 0 ? "fall" : "release");
        program_set(SET_B);
        apb_write(COMMIT, 32'd1, commit_end);
        retry_resets(commit_end + half_cycles * clk_period / 2.0, 1'b0, 0.0, step % 2 == 0, 0.0, SET_B, SET_B,
                     value);
      end

      // Second fall from 0.5 to 34 clk cycles after the first rise, across
      // the whole resend
      GROUP_RETRY_RESEND: begin
        half_cycles = 9 * (step / 2) / 2 + 1;
        shadow_set = step % 4 >= 2 ? SET_B : SET_A;
        where = $sformatf("second rst_n falls %0.1f clk after the first rises, retries from the first %s, shadows %s",
                          half_cycles / 2.0, step % 2 == 0 ? "fall" : "release", SET_NAMES[shadow_set]);
        if (shadow_set == SET_B) program_set(SET_B);
        @(posedge pclk);
        fall = $realtime + 1.3 * step;
        retry_resets(fall, 1'b0, half_cycles * clk_period / 2.0, step % 2 == 0, 0.0, SET_A, shadow_set, value);
      end

      GROUP_RETRY_BOTH: begin
        program_set(SET_B);
        if (step < 4) begin
          @(posedge pclk);
          fall = $realtime + 5.3 * (step / 2) + 2.1;
          where = $sformatf("rst_n and presetn fall %0.1f ns after a pclk edge", 5.3 * (step / 2) + 2.1);
        end
        else begin
          apb_write(COMMIT, 32'd1, commit_end);
          fall = commit_end + (3 * (step / 2) - 4) * clk_period;
          where = $sformatf("rst_n and presetn fall %0d clk after P", 3 * (step / 2) - 4);
        end
        where = {where, $sformatf(", retries from the %s", step % 2 == 0 ? "fall" : "release")};
        retry_resets(fall, 1'b1, 0.0, step % 2 == 0, 0.0, NO_SET, NO_SET, value);
      end
    endcase

    judge_trial(group, step, where);
  endtask

  function automatic void judge_trial(group_t group, int step, string where);
    string line;
    bit from_reset;
    bit retry = group >= GROUP_RETRY_IDLE;
    string name = retry ? "the next picture" : "the picture";
    judge_reads();
    if (!picture_good && (!retry || next_sent)) begin
      if (expected_set == NO_SET) fault($sformatf("%s must be dropped, it gave %s", name, picture_result));
      else if (got_address.size() == first_word) fault($sformatf("%s dropped, no word written", name));
      else fault($sformatf("%s must be written with set %s, it gave %s", name, SET_NAMES[expected_set],
                           picture_result));
    end
    if (busy_returned)
      fault($sformatf("BUSY read 0 at %0.1f ns and 1 again at %0.1f ns after rst_n rose",
                      busy_low_at - last_rise, busy_high_again_at - last_rise));
    if (expected_set == NO_SET && core_set_first >= 0.0)
      fault($sformatf("CORE_SET read 1 at %0.1f ns with no set committed since the APB reset", core_set_first));

    line = $sformatf("trial %s %0d (%s): ", GROUP_NAMES[group], step, where);
    if (retry) begin
      line = {line, retry_text};
      if (next_sent) line = {line, $sformatf(", next picture %s", picture_result)};
    end
    else begin
      line = {line, picture_result};
      if (busy_good >= 0.0) line = {line, $sformatf(", BUSY 0 for good at %0.1f ns", busy_good)};
      if (core_set_first >= 0.0) line = {line, $sformatf(", CORE_SET 1 at %0.1f ns", core_set_first)};
      if (meta_taken > 0 && meta_taken_at > last_rise)
        line = {line, $sformatf(", sop taken %0.1f clk after rst_n rose", (meta_taken_at - last_rise) / clk_period)};
      if (pix_taken > 0 && first_pix_at > last_rise)
        line = {line, $sformatf(", first pixel word %0.1f clk", (first_pix_at - last_rise) / clk_period)};
    end
    trials++;
    if (trial_faults == "") $display("%s: pass", line);
    else begin
      $display("%s: FAIL %s", line, trial_faults);
      failed_trials++;
      failed_in_group[group]++;
      if (first_failure == "") first_failure = $sformatf("trial %s %0d: %s", GROUP_NAMES[group], step, trial_faults);
    end

    from_reset = group == GROUP_IDLE || group == GROUP_IDLE_RESEND;
    if (retry) begin
      if (retry_taken_at - last_rise > longest_retry) begin
        longest_retry = retry_taken_at - last_rise;
        longest_retry_trial = $sformatf("%s %0d", GROUP_NAMES[group], step);
      end
      if (retry_first_pix > longest_retry_pix) begin
        longest_retry_pix = retry_first_pix;
        longest_retry_pix_trial = $sformatf("%s %0d", GROUP_NAMES[group], step);
      end
      return;
    end
    if (busy_good > longest_busy) begin
      longest_busy = busy_good;
      longest_busy_trial = $sformatf("%s %0d", GROUP_NAMES[group], step);
    end
    if (from_reset && core_set_first > longest_core_set) begin
      longest_core_set = core_set_first;
      longest_core_set_trial = $sformatf("%s %0d", GROUP_NAMES[group], step);
    end
    if (from_reset && meta_taken > 0 && meta_taken_at - last_rise > longest_meta) begin
      longest_meta = meta_taken_at - last_rise;
      longest_meta_trial = $sformatf("%s %0d", GROUP_NAMES[group], step);
    end
    if (from_reset && pix_taken > 0 && first_pix_at - last_rise > longest_pix) begin
      longest_pix = first_pix_at - last_rise;
      longest_pix_trial = $sformatf("%s %0d", GROUP_NAMES[group], step);
    end
  endfunction

  // Run
  string only;

  initial begin
    int trial;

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
    trials = 0;
    failed_trials = 0;
    first_failure = "";
    longest_busy = 0.0;
    longest_core_set = 0.0;
    longest_meta = 0.0;
    longest_pix = 0.0;
    longest_retry = 0.0;
    longest_retry_pix = 0.0;
    if (!$value$plusargs("group=%s", only)) only = "";

    for (int s = SET_A; s <= SET_C; s++)
      for (int i = 0; i < WORDS; i++) begin
        word_set[word_address(s, i)] = s;
        word_index[word_address(s, i)] = i;
      end

    trial = 0;
    #1;
    $display("lanes %0d, clk %0.3f ns, pclk %0.1f ns", dbf_pkg::LANES, clk_period, PCLK_PERIOD);
    for (int g = 0; g < GROUPS; g++) begin
      if (only != "" && only != GROUP_NAMES[g]) continue;
      for (int step = 0; step < GROUP_TRIALS[g]; step++) begin
        run_trial(group_t'(g), step, trial);
        trial++;
      end
    end

    // Summary and verdict
    for (int g = 0; g < GROUPS; g++)
      if (only == "" || only == GROUP_NAMES[g])
        $display("group %s: %0d of %0d trials failed at %0d lanes", GROUP_NAMES[g], failed_in_group[g], GROUP_TRIALS[g],
                 dbf_pkg::LANES);
    if (longest_busy_trial != "")
      $display("longest from rst_n rising until BUSY reads 0 for good: %s, trial %s", cycles_text(longest_busy),
               longest_busy_trial);
    if (longest_core_set_trial != "")
      $display("longest from rst_n rising until CORE_SET reads 1: %s, trial %s", cycles_text(longest_core_set),
               longest_core_set_trial);
    if (longest_meta_trial != "")
      $display("longest from rst_n rising until the offered sop word is taken: %s, trial %s",
               cycles_text(longest_meta), longest_meta_trial);
    if (longest_pix_trial != "")
      $display("longest from rst_n rising until the first pixel word is taken: %s, trial %s",
               cycles_text(longest_pix), longest_pix_trial);
    if (longest_retry_trial != "")
      $display("longest from rst_n rising until a COMMIT retry is taken: %s, trial %s", cycles_text(longest_retry),
               longest_retry_trial);
    if (longest_retry_pix_trial != "")
      $display("longest from rst_n rising until the first pixel word is taken under COMMIT retries: %s, trial %s",
               cycles_text(longest_retry_pix), longest_retry_pix_trial);
    if (trials == 0) $display("CORE RESET FAIL: no trial ran");
    else if (failed_trials == 0) $display("CORE RESET PASS: %0d trials at %0d lanes", trials, dbf_pkg::LANES);
    else $display("CORE RESET FAIL: %0d of %0d trials at %0d lanes, first %s", failed_trials, trials, dbf_pkg::LANES,
                  first_failure);
    $finish;
  end

endmodule
