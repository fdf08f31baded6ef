module rtr_route_unit (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold_rst_n,
  input  logic             slice_live,
  input  logic [4:0]       cfg_node_x,
  input  logic [4:0]       cfg_node_y,
  input  logic [4:0]       cfg_node_z,
  input  logic [2:0]       cfg_radius,
  input  logic [6:0]       usable,
  input  logic             word0_valid,
  input  logic             word0_vc,
  input  logic [31:0]      word0_data,
  input  logic             flit0_valid,
  input  logic [15:0]      flit0_data,
  input  logic             word1_valid,
  input  logic             word1_vc,
  input  logic [31:0]      word1_data,
  output logic             hint_valid,
  output logic [6:0]       hint_best,
  output logic [1:0]       route_valid,
  output logic [1:0]       route_valid_next,
  output logic [1:0][6:0]  route_best,
  output logic [1:0][6:0]  route_nofar,
  output logic [1:0]       route_fault,
  output logic [1:0]       route_eject
);

  localparam logic [6:0] LOCAL_ONLY = 7'b1000000;

  // wrap vectors are the six rotations of (2R+1, -R, -R-1)
  // offset codes: 0: 0, 1: R, 2: R+1, 3: 2R+1, 4: -R, 5: -R-1, 6: -2R-1
  localparam int CODE_X [7] = '{0, 3, 1, 5, 6, 4, 2};
  localparam int CODE_Y [7] = '{0, 4, 2, 3, 1, 5, 6};
  localparam int CODE_Z [7] = '{0, 5, 6, 4, 2, 3, 1};

  // window thresholds from the radius
  logic signed [5:0] radius;
  logic signed [5:0] threshold [10];

  assign radius = $signed({3'b000, cfg_radius});

  assign threshold[0] = -(radius + radius + radius) - 6'sd1;
  assign threshold[1] = -(radius + radius) - 6'sd1;
  assign threshold[2] = -(radius + radius);
  assign threshold[3] = -radius;
  assign threshold[4] = 6'sd0;
  assign threshold[5] = 6'sd1;
  assign threshold[6] = radius + 6'sd1;
  assign threshold[7] = radius + radius + 6'sd1;
  assign threshold[8] = radius + radius + 6'sd2;
  assign threshold[9] = radius + radius + radius + 6'sd2;

  // window of each offset: the component lies within R of it
  function automatic logic [6:0] window(input logic signed [5:0] value, input logic signed [5:0] limits [10]);
    logic [9:0] above;
    logic [6:0] result;
    for (int k = 0; k < 10; k++) begin
      above[k] = value >= limits[k];
    end
    result[0] = above[3] & ~above[6];
    result[1] = above[4] & ~above[7];
    result[2] = above[5] & ~above[8];
    result[3] = above[6] & ~above[9];
    result[4] = above[2] & ~above[5];
    result[5] = above[1] & ~above[4];
    result[6] = above[0] & ~above[3];
    return result;
  endfunction

  // input selection
  // A word 0 that meets a flit 0 waits one cycle in the holding register, so
  // that the hint keeps its fixed two-cycle latency.
  logic        held_valid;
  logic        held_valid_r;
  logic        held_vc;
  logic [14:0] held_destination;
  logic        take_held;
  logic        take_flit;
  logic        take_word;
  logic        hold_word;

  // slice registers as read through the slice request (rtr_fabric_port)
  assign held_valid = slice_live ? held_valid_r : '0;

  assign take_held = held_valid;
  assign take_flit = flit0_valid & ~held_valid;
  assign take_word = word0_valid & ~held_valid & ~flit0_valid;
  assign hold_word = word0_valid & (held_valid | flit0_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid_r <= 1'b0;
    end else begin
      held_valid_r <= hold_word;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_word) begin
      held_vc <= word0_vc;
      held_destination <= word0_data[14:0];
    end
  end

  // stage 1: displacement and wrap candidate
  // the strobes come late from the assembler, so the flit and the word are both worked out from their
  // registers and the strobe only picks the result
  logic [1:0][14:0]  destination;
  logic [1:0][6:0]   qualify;
  logic [1:0][11:0]  displacement;
  logic [1:0]        outside;
  logic              pick_word;

  assign destination[0] = held_valid ? held_destination : flit0_data[14:0];
  assign destination[1] = held_valid ? held_destination : word0_data[14:0];
  assign pick_word = ~take_held & ~take_flit;

  for (genvar c = 0; c < 2; c++) begin : candidate
    logic signed [5:0] dx;
    logic signed [5:0] dy;
    logic signed [5:0] dz;
    logic [6:0]        window_x;
    logic [6:0]        window_y;
    logic [6:0]        window_z;
    logic signed [5:0] target_x;
    logic signed [5:0] target_y;
    logic signed [5:0] target_z;
    logic signed [5:0] target_sum;

    assign dx = $signed({destination[c][4], destination[c][4:0]}) - $signed({cfg_node_x[4], cfg_node_x});
    assign dy = $signed({destination[c][9], destination[c][9:5]}) - $signed({cfg_node_y[4], cfg_node_y});
    assign dz = $signed({destination[c][14], destination[c][14:10]}) - $signed({cfg_node_z[4], cfg_node_z});

    assign window_x = window(dx, threshold);
    assign window_y = window(dy, threshold);
    assign window_z = window(dz, threshold);

    always_comb begin
      for (int i = 0; i < 7; i++) begin
        qualify[c][i] = window_x[CODE_X[i]] & window_y[CODE_Y[i]] & window_z[CODE_Z[i]];
      end
    end

    assign displacement[c] = {dz[3:0], dy[3:0], dx[3:0]};

    // a destination off the surface is illegal even when some candidate qualifies
    assign target_x = $signed({destination[c][4], destination[c][4:0]});
    assign target_y = $signed({destination[c][9], destination[c][9:5]});
    assign target_z = $signed({destination[c][14], destination[c][14:10]});
    assign target_sum = target_x + target_y + target_z;
    assign outside[c] = (target_sum != 6'sd0)
                      | (target_x > radius) | (target_x < -radius)
                      | (target_y > radius) | (target_y < -radius)
                      | (target_z > radius) | (target_z < -radius);
  end

  // a new word 0 on a channel drops that channel's older work in flight
  logic        stage1_valid;
  logic        stage1_valid_r;
  logic        stage1_hint;
  logic        stage1_hint_r;
  logic        stage1_vc;
  logic [6:0]  stage1_qualify;
  logic [11:0] stage1_d;
  logic        stage1_outside;
  logic [2:0]  stage1_radius;
  logic        stage1_kill;

  // slice registers as read through the slice request (rtr_fabric_port)
  assign stage1_valid = slice_live ? stage1_valid_r : '0;
  assign stage1_hint = slice_live ? stage1_hint_r : '0;

  assign stage1_kill = word0_valid & (word0_vc == stage1_vc);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid_r <= 1'b0;
      stage1_hint_r <= 1'b0;
      stage1_vc <= 1'b0;
    end else begin
      stage1_valid_r <= (take_held & ~(word0_valid & (word0_vc == held_vc))) | take_word;
      stage1_hint_r <= take_flit;
      if (take_held) begin
        stage1_vc <= held_vc;
      end else if (take_word) begin
        stage1_vc <= word0_vc;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_held | take_flit | take_word) begin
      stage1_qualify <= qualify[pick_word];
      stage1_d <= displacement[pick_word];
      stage1_outside <= outside[pick_word];
      stage1_radius <= cfg_radius;
    end
  end

  // stage 2: reduced displacement (|r| <= R <= 7 fits in four bits)
  // The offsets use the radius of stage 1, so that a change of NODE_ID never
  // mixes two radii in one decision.
  logic signed [5:0] stage1_size;
  logic signed [5:0] offset [7];

  assign stage1_size = $signed({3'b000, stage1_radius});
  assign offset[0] = 6'sd0;
  assign offset[1] = stage1_size;
  assign offset[2] = stage1_size + 6'sd1;
  assign offset[3] = stage1_size + stage1_size + 6'sd1;
  assign offset[4] = -stage1_size;
  assign offset[5] = -stage1_size - 6'sd1;
  assign offset[6] = -(stage1_size + stage1_size) - 6'sd1;

  logic [3:0]  subtract_x;
  logic [3:0]  subtract_y;
  logic [3:0]  subtract_z;
  logic [3:0]  reduced_x;
  logic [3:0]  reduced_y;
  logic [3:0]  reduced_z;
  logic        illegal;

  always_comb begin
    subtract_x = '0;
    subtract_y = '0;
    subtract_z = '0;
    for (int i = 0; i < 7; i++) begin
      subtract_x = subtract_x | ({4{stage1_qualify[i]}} & offset[CODE_X[i]][3:0]);
      subtract_y = subtract_y | ({4{stage1_qualify[i]}} & offset[CODE_Y[i]][3:0]);
      subtract_z = subtract_z | ({4{stage1_qualify[i]}} & offset[CODE_Z[i]][3:0]);
    end
  end

  assign reduced_x = stage1_d[3:0] - subtract_x;
  assign reduced_y = stage1_d[7:4] - subtract_y;
  assign reduced_z = stage1_d[11:8] - subtract_z;
  assign illegal = ~(|stage1_qualify) | stage1_outside;

  // hint by signs, exact for nodes of the surface (x + y + z = 0)
  logic       positive_x;
  logic       positive_y;
  logic       positive_z;
  logic [6:0] hint_next;

  assign positive_x = ~reduced_x[3] & (reduced_x != 4'd0);
  assign positive_y = ~reduced_y[3] & (reduced_y != 4'd0);
  assign positive_z = ~reduced_z[3] & (reduced_z != 4'd0);

  always_comb begin
    hint_next[0] = positive_x & reduced_y[3];
    hint_next[1] = positive_y & reduced_z[3];
    hint_next[2] = positive_z & reduced_x[3];
    hint_next[3] = reduced_x[3] & positive_y;
    hint_next[4] = reduced_y[3] & positive_z;
    hint_next[5] = reduced_z[3] & positive_x;
    hint_next[6] = illegal | ~(|hint_next[5:0]);
    if (illegal) begin
      hint_next[5:0] = '0;
    end
  end

  // hint and decision outputs are kept through a port reset, so that they change only at clock edges
  always_ff @(posedge clk or negedge hold_rst_n) begin
    if (!hold_rst_n) begin
      hint_valid <= 1'b0;
      hint_best <= '0;
    end else begin
      hint_valid <= stage1_hint;
      if (stage1_hint) begin
        hint_best <= hint_next;
      end
    end
  end

  logic        stage2_valid;
  logic        stage2_valid_r;
  logic        stage2_vc;
  logic        stage2_illegal;
  logic [11:0] stage2_r;
  logic        stage2_kill;

  // slice registers as read through the slice request (rtr_fabric_port)
  assign stage2_valid = slice_live ? stage2_valid_r : '0;

  assign stage2_kill = word0_valid & (word0_vc == stage2_vc);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid_r <= 1'b0;
      stage2_vc <= 1'b0;
    end else begin
      stage2_valid_r <= stage1_valid & ~stage1_kill;
      if (stage1_valid) begin
        stage2_vc <= stage1_vc;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_illegal <= illegal;
      stage2_r <= {reduced_z, reduced_y, reduced_x};
    end
  end

  // stage 3: distance and direction sets
  function automatic logic [2:0] magnitude(input logic [3:0] value);
    logic [2:0] negated;
    negated = 3'd0 - value[2:0];
    return value[3] ? negated : value[2:0];
  endfunction

  // reach bits: a component stays within D - 1 after -1 (0), after +1 (1),
  // unchanged (2), and within D after -1 (3), after +1 (4)
  function automatic logic [4:0] reach(input logic negative, input logic [2:0] size, input logic [2:0] limit, input logic [2:0] limit_less);
    logic at_limit;
    logic at_less;
    logic p0;
    logic p1;
    logic n0;
    logic n1;
    logic [4:0] result;
    at_limit = size == limit;
    at_less = size == limit_less;
    p0 = ~negative & at_limit;
    n0 = negative & at_limit;
    p1 = ~negative & at_less;
    n1 = (negative | (size == 3'd0)) & at_less;
    result[0] = ~(n0 | n1);
    result[1] = ~(p0 | p1);
    result[2] = ~(p0 | n0);
    result[3] = ~n0;
    result[4] = ~p0;
    return result;
  endfunction

  logic [2:0] size_x;
  logic [2:0] size_y;
  logic [2:0] size_z;
  logic [2:0] distance;
  logic [2:0] distance_less;
  logic [4:0] reach_x;
  logic [4:0] reach_y;
  logic [4:0] reach_z;
  logic [5:0] stage2_best;
  logic [5:0] stage2_nofar;
  logic       stage2_local;

  assign size_x = magnitude(stage2_r[3:0]);
  assign size_y = magnitude(stage2_r[7:4]);
  assign size_z = magnitude(stage2_r[11:8]);

  always_comb begin
    distance = size_x;
    if (size_y > distance) begin
      distance = size_y;
    end
    if (size_z > distance) begin
      distance = size_z;
    end
  end

  assign distance_less = distance - 3'd1;

  assign reach_x = reach(stage2_r[3], size_x, distance, distance_less);
  assign reach_y = reach(stage2_r[7], size_y, distance, distance_less);
  assign reach_z = reach(stage2_r[11], size_z, distance, distance_less);

  always_comb begin
    stage2_best[0] = reach_x[0] & reach_y[1] & reach_z[2];
    stage2_best[1] = reach_x[2] & reach_y[0] & reach_z[1];
    stage2_best[2] = reach_x[1] & reach_y[2] & reach_z[0];
    stage2_best[3] = reach_x[1] & reach_y[0] & reach_z[2];
    stage2_best[4] = reach_x[2] & reach_y[1] & reach_z[0];
    stage2_best[5] = reach_x[0] & reach_y[2] & reach_z[1];
    stage2_nofar[0] = reach_x[3] & reach_y[4] & ~stage2_best[0];
    stage2_nofar[1] = reach_y[3] & reach_z[4] & ~stage2_best[1];
    stage2_nofar[2] = reach_x[4] & reach_z[3] & ~stage2_best[2];
    stage2_nofar[3] = reach_x[4] & reach_y[3] & ~stage2_best[3];
    stage2_nofar[4] = reach_y[4] & reach_z[3] & ~stage2_best[4];
    stage2_nofar[5] = reach_x[3] & reach_z[4] & ~stage2_best[5];
  end

  assign stage2_local = ~stage2_illegal & (distance == 3'd0);

  // route decision from the header flags and the stored geometry: eject, fault rule, best and no-farther sets
  function automatic logic [15:0] decision(input logic eject_flag, input logic suspect_flag, input logic no_hops_flag,
                                           input logic credits_flag, input logic local_flag, input logic illegal_flag,
                                           input logic [5:0] best_usable, input logic [5:0] nofar_usable,
                                           input logic normal);
    logic       eject;
    logic       local_route;
    logic       fault;
    logic [6:0] best;
    logic [6:0] nofar;
    eject = 1'b0;
    local_route = 1'b0;
    fault = 1'b0;
    if (eject_flag) begin
      eject = 1'b1;
    end else if (local_flag) begin
      local_route = 1'b1;
    end else if (no_hops_flag | illegal_flag) begin
      eject = 1'b1;
    end else if (best_usable == 6'd0) begin
      if (suspect_flag | (nofar_usable == 6'd0)) begin
        eject = 1'b1;
      end else begin
        fault = 1'b1;
      end
    end
    if (eject | local_route) begin
      best = LOCAL_ONLY;
      nofar = '0;
    end else if (fault) begin
      best = '0;
      nofar = {1'b0, nofar_usable};
    end else begin
      best = {1'b0, best_usable};
      nofar = normal && credits_flag ? {1'b0, nofar_usable} : 7'd0;
    end
    return {eject, fault, best, nofar};
  endfunction

  // per-channel packet context
  logic [1:0]      geometry_valid;
  logic [1:0][5:0] geometry_best;
  logic [1:0][5:0] geometry_nofar;
  logic [1:0]      geometry_local;
  logic [1:0]      geometry_illegal;
  logic [1:0]      header_valid;
  logic [1:0]      header_valid_r;
  logic [1:0]      header_eject;
  logic [1:0]      header_suspect;
  logic [1:0]      header_no_hops;
  logic [1:0]      header_credits;
  logic [1:0]      decide;

  // slice registers as read through the slice request (rtr_fabric_port)
  assign header_valid = slice_live ? header_valid_r : '0;

  for (genvar v = 0; v < 2; v++) begin : channel
    logic restart;
    logic geometry_load;
    logic header_load;

    assign restart = word0_valid & (word0_vc == v);
    assign geometry_load = stage2_valid & (stage2_vc == v) & ~stage2_kill;
    assign header_load = word1_valid & (word1_vc == v);

    // The geometry is normally ready from word 0, so word 1 is decided in its
    // own cycle straight from the word and the decision registered.
    assign decide[v] = geometry_valid[v] & (header_valid[v] | header_load);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        geometry_valid[v] <= 1'b0;
        header_valid_r[v] <= 1'b0;
      end else begin
        if (restart | decide[v]) begin
          geometry_valid[v] <= 1'b0;
        end else if (geometry_load) begin
          geometry_valid[v] <= 1'b1;
        end
        if (restart | decide[v]) begin
          header_valid_r[v] <= 1'b0;
        end else if (header_load) begin
          header_valid_r[v] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (geometry_load) begin
        geometry_best[v] <= stage2_best;
        geometry_nofar[v] <= stage2_nofar;
        geometry_local[v] <= stage2_local;
        geometry_illegal[v] <= stage2_illegal;
      end
      if (header_load) begin
        header_eject[v] <= word1_data[15];
        header_suspect[v] <= word1_data[16];
        header_no_hops[v] <= word1_data[14:10] == 5'd0;
        header_credits[v] <= word1_data[9:6] != 4'd0;
      end
    end

    // route decision
    logic [5:0] best_usable;
    logic [5:0] nofar_usable;

    assign best_usable = geometry_best[v] & usable[5:0];
    assign nofar_usable = geometry_nofar[v] & usable[5:0];

    // word 1 comes late in its cycle, so the decision is taken both from the word and from the header
    // registers, and header_load only picks one in front of the registers
    logic [15:0] from_word;
    logic [15:0] from_header;

    assign from_word = decision(word1_data[15], word1_data[16], word1_data[14:10] == 5'd0, word1_data[9:6] != 4'd0,
                                geometry_local[v], geometry_illegal[v], best_usable, nofar_usable, v == 0);
    assign from_header = decision(header_eject[v], header_suspect[v], header_no_hops[v], header_credits[v],
                                  geometry_local[v], geometry_illegal[v], best_usable, nofar_usable, v == 0);
    assign route_valid_next[v] = decide[v] & ~restart;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        route_valid[v] <= 1'b0;
      end else begin
        route_valid[v] <= route_valid_next[v];
      end
    end

    always_ff @(posedge clk or negedge hold_rst_n) begin
      if (!hold_rst_n) begin
        route_best[v] <= '0;
        route_nofar[v] <= '0;
        route_fault[v] <= 1'b0;
        route_eject[v] <= 1'b0;
      end else begin
        if (geometry_valid[v] & header_load) begin
          {route_eject[v], route_fault[v], route_best[v], route_nofar[v]} <= from_word;
        end else if (geometry_valid[v] & header_valid[v]) begin
          {route_eject[v], route_fault[v], route_best[v], route_nofar[v]} <= from_header;
        end
      end
    end
  end

endmodule
