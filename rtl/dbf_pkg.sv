// Oconee-DBF shared parameters and slot records

package dbf_pkg;

  // Pixel lanes per pass: 4 or 8
  parameter int LANES = 4;

  // Picture configuration of one entry
  // Fields added after release 1.0 stand first, so that each earlier field
  // keeps its bit positions.
  typedef struct packed {
    logic        c_dbk_off;
    logic        c_dr_off;
    logic [7:0]  width_mb;
    logic [10:0] height;
    logic [6:0]  height_mb;
    logic [15:0] y_stride;
    logic [15:0] c_stride;
    logic [31:0] y_base;
    logic [31:0] cb_base;
    logic [31:0] cr_base;
    logic [3:0]  thr1;
    logic [3:0]  thr2;
    logic [7:0]  dr_range;
    logic        dbk_en;
    logic        dr_en;
  } dbf_cfg_t;

  // Slot position and tag
  typedef struct packed {
    logic [7:0]  mx;
    logic [6:0]  my;
    logic        tag;
    logic        has_mb;
    logic        last;
    logic [15:0] number;
  } dbf_slot_t;

  // Vertical edges of a slot, for pass 1
  typedef struct packed {
    logic       en_b_up;
    logic       en_b_lo;
    logic [4:0] qp_b;
    logic       en_i_up;
    logic       en_i_lo;
    logic [4:0] qp_i;
    logic       en_cb;
    logic       en_cr;
    logic [4:0] qp_c;
  } dbf_vedge_t;

  // Horizontal edges of a slot, for pass 2
  typedef struct packed {
    logic       en_b0;
    logic       en_b1;
    logic [4:0] qp_b0;
    logic [4:0] qp_b1;
    logic       en_i0;
    logic       en_i1;
    logic [4:0] qp_i0;
    logic [4:0] qp_i1;
    logic       en_cb;
    logic       en_cr;
    logic [4:0] qp_c;
  } dbf_hedge_t;

  // Block quantizers for deringing
  typedef struct packed {
    logic [4:0] qp_ul;
    logic [4:0] qp_ll;
    logic [4:0] qp_ur;
    logic [4:0] qp_lr;
    logic [4:0] qp_c;
  } dbf_dparam_t;

endpackage
