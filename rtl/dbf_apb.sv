// APB registers and the configuration crossing into the core.
// Software writes shadow registers, and a COMMIT copies them into the committed
// set and raises a request. The core copies that set into its pending set,
// acknowledges, and makes it pending only once the handshake has ended cleanly.
// Status returns through synchronisers, and the DROPPED event as a toggle.
// After a core reset the core holds picture starts until it holds the set
// again, or until it has seen that nothing was committed since the last APB
// reset, and BUSY stays high while the APB side holds a set that the core
// lacks.

module dbf_apb
  import dbf_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        test_enable,
  output logic        set_valid,
  output dbf_cfg_t    set_cfg,
  input  logic        set_take,
  output logic        apb_reset_seen,
  output logic        set_wait,
  input  logic        picture_dropped,
  input  logic        core_idle
);

  localparam logic [11:0] ADDR_CTRL     = 12'h000;
  localparam logic [11:0] ADDR_SIZE     = 12'h004;
  localparam logic [11:0] ADDR_THRESH   = 12'h008;
  localparam logic [11:0] ADDR_Y_STRIDE = 12'h00C;
  localparam logic [11:0] ADDR_C_STRIDE = 12'h010;
  localparam logic [11:0] ADDR_Y_BASE   = 12'h014;
  localparam logic [11:0] ADDR_CB_BASE  = 12'h018;
  localparam logic [11:0] ADDR_CR_BASE  = 12'h01C;
  localparam logic [11:0] ADDR_COMMIT   = 12'h020;
  localparam logic [11:0] ADDR_STATUS   = 12'h024;
  localparam logic [11:0] ADDR_ID       = 12'h028;

  // Family and release of ID. Its low byte, the revision, comes from cells
  // that a metal edit can change.
  localparam logic [23:0] ID_BASE  = 24'h0DBF_04;
  localparam logic [7:0]  REVISION = 8'h00;

  localparam int SETTLE_CYCLES = 4;

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_REQUEST,
    APB_RELEASE
  } apb_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACK,
    CORE_SETTLE
  } core_state_t;

  // A set without the bits that are constant by the register rules
  // Fields added after release 1.0 stand first, so that each earlier field
  // keeps its bit positions.
  typedef struct packed {
    logic        c_dbk_off;
    logic        c_dr_off;
    logic [6:0]  width_mb;
    logic [9:0]  height_half;
    logic [6:0]  height_mb;
    logic [15:3] y_stride;
    logic [15:3] c_stride;
    logic [31:3] y_base;
    logic [31:3] cb_base;
    logic [31:3] cr_base;
    logic [3:0]  thr1;
    logic [3:0]  thr2;
    logic [7:0]  dr_range;
    logic        dbk_en;
    logic        dr_en;
  } set_t;

  // Shadow registers
  logic        dbk_en_q;
  logic        dr_en_q;
  logic        c_dbk_off_q;
  logic        c_dr_off_q;
  logic [6:0]  width_mb_q;
  logic [9:0]  height_half_q;
  logic [3:0]  thr1_q;
  logic [3:0]  thr2_q;
  logic [7:0]  dr_range_q;
  logic [15:3] y_stride_q;
  logic [15:3] c_stride_q;
  logic [31:3] y_base_q;
  logic [31:3] cb_base_q;
  logic [31:3] cr_base_q;
  logic        dropped_q;
  logic        error_q;

  // Handshake, APB side
  apb_state_t  apb_state_q;
  logic        request_q;
  logic        committed_valid_q;
  logic        committed_none_q;
  set_t        committed_q;
  logic        ack_sync;
  logic        busy;

  // Status from the core
  logic [3:0]  status_sync;
  logic        need_sync;
  logic        core_set_sync;
  logic        idle_sync;
  logic        dropped_toggle_sync;
  logic        dropped_toggle_seen_q;
  logic        status_reset_n;
  logic        status_live_n;
  logic [1:0]  status_arm_q;
  logic        dropped_event;

  // Transfer decode
  logic        access_phase;
  logic        commit_transfer;
  logic        size_ok;
  logic        address_ok;
  logic        transfer_error;
  logic [31:0] read_value;
  logic [7:0]  revision;
  logic [31:0] prdata_q;
  logic        pslverr_q;
  logic        write_strobe;
  logic        commit_accept;
  logic        resend_start;
  logic [10:0] height_padded;
  set_t        shadow_set;

  // Core side
  core_state_t core_state_q;
  logic        request_sync;
  logic        apb_live_sync;
  logic        apb_live_q;
  logic        ack_q;
  logic        aborted_q;
  logic [1:0]  settle_count_q;
  logic        settle_done;
  logic        pending_valid_q;
  set_t        pending_q;
  logic        has_set_q;
  logic        need_q;
  logic        core_idle_q;
  logic        dropped_toggle_q;
  logic        committed_none_sync;
  logic        set_wait_q;

  // APB transfer phases
  assign access_phase = apb_psel & apb_penable & apb_pready;

  assign apb_pready = presetn;

  // The last term holds BUSY from a core reset until the core holds the
  // committed set again. Without a core reset it never adds a cycle: the core
  // lacks a set only before the first handshake after an APB reset has ended,
  // and the same clk edge drops the acknowledge and raises has_set_q.
  assign busy = (apb_state_q != APB_IDLE) | ack_sync | (committed_valid_q & ~core_set_sync);

  assign commit_transfer = apb_psel & apb_pwrite & (apb_paddr == ADDR_COMMIT) & apb_pwdata[0];

  // Register write checks
  assign size_ok = (apb_pwdata[3:0] == 4'd0)
                 & (apb_pwdata[10:0] >= 11'd16)
                 & (apb_pwdata[10:0] <= 11'd1920)
                 & (apb_pwdata[16] == 1'b0)
                 & (apb_pwdata[26:16] >= 11'd16)
                 & (apb_pwdata[26:16] <= 11'd1088);

  always_comb begin
    address_ok = 1'b1;
    case (apb_paddr)
      ADDR_CTRL,
      ADDR_SIZE,
      ADDR_THRESH,
      ADDR_Y_STRIDE,
      ADDR_C_STRIDE,
      ADDR_Y_BASE,
      ADDR_CB_BASE,
      ADDR_CR_BASE,
      ADDR_COMMIT,
      ADDR_STATUS,
      ADDR_ID:  address_ok = 1'b1;
      default:  address_ok = 1'b0;
    endcase
  end

  assign transfer_error = ~address_ok
                        | (apb_pwrite & (apb_paddr == ADDR_SIZE) & ~size_ok)
                        | (apb_pwrite & (apb_paddr == ADDR_ID))
                        | (commit_transfer & busy);

  // Read mux
  always_comb begin
    read_value = 32'd0;
    case (apb_paddr)
      ADDR_CTRL:     read_value = {28'd0, c_dr_off_q, c_dbk_off_q, dr_en_q, dbk_en_q};
      ADDR_SIZE:     read_value = {5'd0, height_half_q, 6'd0, width_mb_q, 4'd0};
      ADDR_THRESH:   read_value = {8'd0, dr_range_q, 4'd0, thr2_q, 4'd0, thr1_q};
      ADDR_Y_STRIDE: read_value = {16'd0, y_stride_q, 3'd0};
      ADDR_C_STRIDE: read_value = {16'd0, c_stride_q, 3'd0};
      ADDR_Y_BASE:   read_value = {y_base_q, 3'd0};
      ADDR_CB_BASE:  read_value = {cb_base_q, 3'd0};
      ADDR_CR_BASE:  read_value = {cr_base_q, 3'd0};
      ADDR_COMMIT:   read_value = {31'd0, busy};
      ADDR_STATUS:   read_value = {27'd0, error_q, idle_sync, core_set_sync, dropped_q, busy};
      ADDR_ID:       read_value = {ID_BASE, revision};
      default:       read_value = 32'd0;
    endcase
  end

  // Revision cells
  for (genvar index = 0; index < 8; index++) begin : g_revision
    dbf_revision_cell #(
      .VALUE (REVISION[index])
    ) u_revision (
      .value (revision[index])
    );
  end

  // Response decoded ahead of the access phase
  // The outputs come from flops because the 10 ns input and output budgets
  // leave no time for a path through the block. These flops have no reset and
  // load in every cycle, reset included, so a transfer that waited through
  // the reset still ends in its first ready cycle with a valid response.
  always_ff @(posedge pclk) begin
    if (access_phase) begin
      prdata_q  <= 32'd0;
      pslverr_q <= 1'b0;
    end else begin
      prdata_q  <= (apb_psel & ~apb_pwrite) ? read_value : 32'd0;
      pslverr_q <= apb_psel & transfer_error;
    end
  end

  assign apb_prdata  = prdata_q;
  assign apb_pslverr = pslverr_q;

  assign write_strobe  = access_phase & apb_pwrite & ~pslverr_q;
  assign commit_accept = write_strobe & (apb_paddr == ADDR_COMMIT) & apb_pwdata[0];

  // Shadow registers
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      dbk_en_q      <= 1'b1;
      dr_en_q       <= 1'b1;
      c_dbk_off_q   <= 1'b0;
      c_dr_off_q    <= 1'b0;
      width_mb_q    <= 7'd120;
      height_half_q <= 10'd540;
      thr1_q        <= 4'd2;
      thr2_q        <= 4'd6;
      dr_range_q    <= 8'd16;
      y_stride_q    <= 13'd240;
      c_stride_q    <= 13'd120;
      y_base_q      <= '0;
      cb_base_q     <= '0;
      cr_base_q     <= '0;
    end else if (write_strobe) begin
      case (apb_paddr)
        ADDR_CTRL: begin
          dbk_en_q    <= apb_pwdata[0];
          dr_en_q     <= apb_pwdata[1];
          c_dbk_off_q <= apb_pwdata[2];
          c_dr_off_q  <= apb_pwdata[3];
        end
        ADDR_SIZE: begin
          width_mb_q    <= apb_pwdata[10:4];
          height_half_q <= apb_pwdata[26:17];
        end
        ADDR_THRESH: begin
          thr1_q     <= apb_pwdata[3:0];
          thr2_q     <= apb_pwdata[11:8];
          dr_range_q <= apb_pwdata[23:16];
        end
        ADDR_Y_STRIDE: y_stride_q <= apb_pwdata[15:3];
        ADDR_C_STRIDE: c_stride_q <= apb_pwdata[15:3];
        ADDR_Y_BASE:   y_base_q   <= apb_pwdata[31:3];
        ADDR_CB_BASE:  cb_base_q  <= apb_pwdata[31:3];
        ADDR_CR_BASE:  cr_base_q  <= apb_pwdata[31:3];
        default: ;
      endcase
    end
  end

  // Shadows as a set
  assign height_padded = {height_half_q, 1'b0} + 11'd15;

  always_comb begin
    shadow_set.width_mb    = width_mb_q;
    shadow_set.height_half = height_half_q;
    shadow_set.height_mb   = height_padded[10:4];
    shadow_set.y_stride    = y_stride_q;
    shadow_set.c_stride    = c_stride_q;
    shadow_set.y_base      = y_base_q;
    shadow_set.cb_base     = cb_base_q;
    shadow_set.cr_base     = cr_base_q;
    shadow_set.thr1        = thr1_q;
    shadow_set.thr2        = thr2_q;
    shadow_set.dr_range    = dr_range_q;
    shadow_set.dbk_en      = dbk_en_q;
    shadow_set.dr_en       = dr_en_q;
    shadow_set.c_dbk_off   = c_dbk_off_q;
    shadow_set.c_dr_off    = c_dr_off_q;
  end

  // Committed set
  // An APB reset must not touch these, because the core may be copying them
  // when it arrives.
  logic commit_clk;

  dbf_load_gate u_commit_gate (
    .clk         (pclk),
    .rst_n       (presetn),
    .slot        (1'b1),
    .load        (commit_accept),
    .test_enable (test_enable),
    .gclk        (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    if (commit_accept) begin
      committed_q <= shadow_set;
    end
  end

  // Request towards the core
  // A resend waits only for a COMMIT that will be taken, which becomes the
  // request itself, so a taken COMMIT never changes the set under a request.
  assign resend_start = (apb_state_q == APB_IDLE)
                      & ~ack_sync
                      & need_sync
                      & committed_valid_q
                      & ~(commit_transfer & ~busy);

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_state_q       <= APB_IDLE;
      request_q         <= 1'b0;
      committed_valid_q <= 1'b0;
      committed_none_q  <= 1'b1;
    end else begin
      if (commit_accept) begin
        committed_valid_q <= 1'b1;
        committed_none_q  <= 1'b0;
      end

      case (apb_state_q)
        APB_IDLE: begin
          if (commit_accept | resend_start) begin
            request_q   <= 1'b1;
            apb_state_q <= APB_REQUEST;
          end
        end
        APB_REQUEST: begin
          if (ack_sync) begin
            request_q   <= 1'b0;
            apb_state_q <= APB_RELEASE;
          end
        end
        APB_RELEASE: begin
          if (!ack_sync) begin
            apb_state_q <= APB_IDLE;
          end
        end
        default: begin
          request_q   <= 1'b0;
          apb_state_q <= APB_IDLE;
        end
      endcase
    end
  end

  dbf_sync u_sync_ack (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (ack_q),
    .q     (ack_sync)
  );

  // Status from the core
  dbf_sync #(
    .WIDTH (4)
  ) u_sync_status (
    .clk   (pclk),
    .rst_n (presetn),
    .d     ({dropped_toggle_q, core_idle_q, has_set_q, need_q}),
    .q     (status_sync)
  );

  assign need_sync           = status_sync[0];
  assign core_set_sync       = status_sync[1];
  assign idle_sync           = status_sync[2];
  assign dropped_toggle_sync = status_sync[3];

  // The toggle falls when the core resets and settles only some cycles after
  // either reset ends. The event is armed two cycles after a synchronised
  // release of both resets, so neither reset can look like a dropped picture.
  assign status_reset_n = rst_n & presetn;

  dbf_reset_sync u_sync_status_reset (
    .clk       (pclk),
    .rst_in_n  (status_reset_n),
    .test_mode (test_mode),
    .rst_out_n (status_live_n)
  );

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      status_arm_q          <= 2'b00;
      dropped_toggle_seen_q <= 1'b0;
    end else begin
      status_arm_q          <= status_live_n ? {status_arm_q[0], 1'b1} : 2'b00;
      dropped_toggle_seen_q <= dropped_toggle_sync;
    end
  end

  assign dropped_event = status_live_n
                       & status_arm_q[1]
                       & (dropped_toggle_sync != dropped_toggle_seen_q);

  // DROPPED, write 1 to clear
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      dropped_q <= 1'b0;
    end else if (dropped_event) begin
      dropped_q <= 1'b1;
    end else if (write_strobe && apb_paddr == ADDR_STATUS && apb_pwdata[1]) begin
      dropped_q <= 1'b0;
    end
  end

  // ERR, write 1 to clear
  // A transfer that ends with an error is never a write strobe, so setting
  // and clearing cannot meet in one cycle.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      error_q <= 1'b0;
    end else if (access_phase && pslverr_q) begin
      error_q <= 1'b1;
    end else if (write_strobe && apb_paddr == ADDR_STATUS && apb_pwdata[4]) begin
      error_q <= 1'b0;
    end
  end

  // Core side of the handshake
  dbf_sync u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_q),
    .q     (request_sync)
  );

  dbf_sync u_sync_apb_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (presetn),
    .q     (apb_live_sync)
  );

  assign apb_reset_seen = apb_live_q & ~apb_live_sync;

  // Whether the APB side holds no committed set, for the core's wait after
  // its reset. This synchroniser keeps sampling through a core reset, so the
  // answer is there when the core leaves reset, and a core that has nothing
  // to wait for starts pictures exactly as before.
  dbf_sync u_sync_committed (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (committed_none_q),
    .q     (committed_none_sync)
  );

  assign settle_done = (core_state_q == CORE_SETTLE) && (settle_count_q == 2'(SETTLE_CYCLES - 1));

  // The copy becomes pending only if the APB side stayed out of reset from
  // the copy until four cycles after the request fell. An APB reset at any
  // point of the handshake then leaves either nothing or the whole set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state_q   <= CORE_IDLE;
      ack_q          <= 1'b0;
      aborted_q      <= 1'b0;
      settle_count_q <= 2'd0;
    end else begin
      case (core_state_q)
        CORE_IDLE: begin
          if (request_sync && apb_live_sync && !pending_valid_q) begin
            ack_q        <= 1'b1;
            aborted_q    <= 1'b0;
            core_state_q <= CORE_ACK;
          end
        end
        CORE_ACK: begin
          if (!apb_live_sync) begin
            aborted_q <= 1'b1;
          end
          if (!request_sync) begin
            settle_count_q <= 2'd0;
            core_state_q   <= CORE_SETTLE;
          end
        end
        CORE_SETTLE: begin
          if (!apb_live_sync) begin
            aborted_q <= 1'b1;
          end
          settle_count_q <= settle_count_q + 2'd1;
          if (settle_done) begin
            ack_q        <= 1'b0;
            core_state_q <= CORE_IDLE;
          end
        end
        default: begin
          ack_q        <= 1'b0;
          core_state_q <= CORE_IDLE;
        end
      endcase
    end
  end

  // The set copied at the request
  logic pending_load;
  logic pending_clk;

  assign pending_load = core_state_q == CORE_IDLE && request_sync && apb_live_sync && !pending_valid_q;

  dbf_load_gate u_pending_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .slot        (1'b1),
    .load        (pending_load),
    .test_enable (test_enable),
    .gclk        (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else if (pending_load) begin
      pending_q <= committed_q;
    end
  end

  // Pending set and the core's own record of holding a set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_live_q      <= 1'b0;
      pending_valid_q <= 1'b0;
      has_set_q       <= 1'b0;
      need_q          <= 1'b0;
      core_idle_q     <= 1'b0;
    end else begin
      apb_live_q  <= apb_live_sync;
      core_idle_q <= core_idle;

      if (apb_reset_seen) begin
        pending_valid_q <= 1'b0;
        has_set_q       <= 1'b0;
      end else if (settle_done && !aborted_q && apb_live_sync) begin
        pending_valid_q <= 1'b1;
        has_set_q       <= 1'b1;
      end else if (set_take) begin
        pending_valid_q <= 1'b0;
      end

      need_q <= ~has_set_q & (core_state_q == CORE_IDLE) & ~request_sync;
    end
  end

  // Wait after a core reset
  // A core reset sets the wait. It ends once the core holds a set again, from
  // the APB side's answer to need_q, or once the APB side is seen to hold
  // none, and then stays clear until the next core reset. Test mode keeps the
  // start at once, so a picture there can still be dropped after a core reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_wait_q <= 1'b1;
    end else if (has_set_q | committed_none_sync) begin
      set_wait_q <= 1'b0;
    end
  end

  assign set_wait = set_wait_q & ~has_set_q & ~committed_none_sync & ~test_mode;

  // DROPPED toggle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_toggle_q <= 1'b0;
    end else if (picture_dropped) begin
      dropped_toggle_q <= ~dropped_toggle_q;
    end
  end

  // Pending set as a configuration
  assign set_valid = pending_valid_q;

  always_comb begin
    set_cfg           = '0;
    set_cfg.width_mb  = {1'b0, pending_q.width_mb};
    set_cfg.height    = {pending_q.height_half, 1'b0};
    set_cfg.height_mb = pending_q.height_mb;
    set_cfg.y_stride  = {pending_q.y_stride, 3'd0};
    set_cfg.c_stride  = {pending_q.c_stride, 3'd0};
    set_cfg.y_base    = {pending_q.y_base, 3'd0};
    set_cfg.cb_base   = {pending_q.cb_base, 3'd0};
    set_cfg.cr_base   = {pending_q.cr_base, 3'd0};
    set_cfg.thr1      = pending_q.thr1;
    set_cfg.thr2      = pending_q.thr2;
    set_cfg.dr_range  = pending_q.dr_range;
    set_cfg.dbk_en    = pending_q.dbk_en;
    set_cfg.dr_en     = pending_q.dr_en;
    set_cfg.c_dbk_off = pending_q.c_dbk_off;
    set_cfg.c_dr_off  = pending_q.c_dr_off;
  end

  // Handshake rules
  commit_outside_handshake: assert property (
    @(posedge pclk) disable iff (!presetn) !commit_accept || apb_state_q == APB_IDLE
  );

  take_only_pending: assert property (
    @(posedge clk) disable iff (!rst_n) !set_take || pending_valid_q
  );

endmodule
