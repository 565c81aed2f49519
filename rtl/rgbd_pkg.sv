package rgbd_pkg;

  // Level geometry
  localparam int LEVELS = 4;

  function automatic int level_width(input int level);
    return 320 >> level;
  endfunction

  function automatic int level_height(input int level);
    return 240 >> level;
  endfunction

  // Cycles a pixel for a lane count
  function automatic int sums_per_lane(input int lanes);
    return (28 + lanes - 1) / lanes;
  endfunction

  function automatic int slot_cycles(input int lanes);
    return 2 * sums_per_lane(lanes);
  endfunction

  // Settings of the level in process, held for a whole pass
  typedef struct packed {
    logic [1:0]  level;
    logic [15:0] fx;
    logic [15:0] fy;
    logic [15:0] cx;
    logic [15:0] cy;
    logic [15:0] ifx;
    logic [15:0] ify;
    logic [15:0] zmin;
  } level_cfg_t;

  // Pose words: rotation Q1.30 row-major, translation in 1/16 mm
  typedef struct packed {
    logic signed [8:0][31:0] r;
    logic signed [2:0][31:0] t;
  } pose_t;

  // Stream input to warp
  typedef struct packed {
    logic        valid;
    logic        last;
    logic        row_end;
    logic [8:0]  u;
    logic [7:0]  v;
    logic [7:0]  iref;
    logic [15:0] d;
  } pixel_t;

  // Warp to sample
  typedef struct packed {
    logic               valid;
    logic               last;
    logic               row_end;
    logic               ok;
    logic [7:0]         v;
    logic [7:0]         iref;
    logic signed [24:0] up;
    logic signed [24:0] vp;
    logic [23:0]        zp;
    logic signed [19:0] xr;
    logic signed [19:0] yr;
    logic [24:0]        iz;
    logic signed [32:0] xp;
    logic signed [32:0] yp;
  } warped_t;

  // Sample to residual and weight
  typedef struct packed {
    logic               valid;
    logic               last;
    logic               ok;
    logic [7:0]         iref;
    logic [23:0]        zp;
    logic signed [19:0] xr;
    logic signed [19:0] yr;
    logic [24:0]        iz;
    logic signed [32:0] xp;
    logic signed [32:0] yp;
    logic [23:0]        it;
    logic [31:0]        dt;
    logic signed [17:0] gxi;
    logic signed [17:0] gyi;
    logic signed [24:0] gxd;
    logic signed [24:0] gyd;
  } sampled_t;

  // Residual and weight to Jacobian, and scale-pass terms to the sequencer
  typedef struct packed {
    logic               valid;
    logic               last;
    logic               ok;
    logic [16:0]        w;
    logic signed [15:0] ri;
    logic signed [15:0] rz;
    logic [30:0]        ti;
    logic [30:0]        tz;
    logic signed [19:0] xr;
    logic signed [19:0] yr;
    logic [24:0]        iz;
    logic signed [32:0] xp;
    logic signed [32:0] yp;
    logic signed [17:0] gxi;
    logic signed [17:0] gyi;
    logic signed [24:0] gxd;
    logic signed [24:0] gyd;
  } weighted_t;

  // Jacobian to the lanes: plain and weighted rows, entry 6 is the residual
  typedef struct packed {
    logic                    valid;
    logic                    last;
    logic                    ok;
    logic signed [6:0][15:0] ei;
    logic signed [6:0][15:0] ez;
    logic signed [6:0][15:0] wi;
    logic signed [6:0][15:0] wz;
  } rows_t;

  // Settings of one level as the ring holds them
  typedef struct packed {
    logic [15:0] fx;
    logic [15:0] fy;
    logic [15:0] cx;
    logic [15:0] cy;
    logic [15:0] ifx;
    logic [15:0] ify;
    logic [3:0]  iterations;
    logic [31:0] si_init;
    logic [31:0] sz_init;
  } ring_level_t;

  // All ring settings, copied from the ring domain at a commit
  typedef struct packed {
    logic [15:0]            zmin;
    logic [31:0]            si_min;
    logic [31:0]            sz_min;
    ring_level_t [3:0]      levels;
  } ring_cfg_t;

  // Core state sampled for the ring's status register
  typedef struct packed {
    logic       frame_error;
    logic [3:0] iteration;
    logic [1:0] level;
    logic       busy;
  } core_status_t;

endpackage
