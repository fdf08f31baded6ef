module tb_route;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             hold_rst_n;
  logic             slice_live;
  logic [4:0]       cfg_node_x = '0;
  logic [4:0]       cfg_node_y = '0;
  logic [4:0]       cfg_node_z = '0;
  logic [2:0]       cfg_radius = 3'd5;
  logic [6:0]       usable = 7'h7F;
  logic             word0_valid = 1'b0;
  logic             word0_vc = 1'b0;
  logic [31:0]      word0_data = '0;
  logic             flit0_valid = 1'b0;
  logic [15:0]      flit0_data = '0;
  logic             word1_valid = 1'b0;
  logic             word1_vc = 1'b0;
  logic [31:0]      word1_data = '0;
  logic             hint_valid;
  logic [6:0]       hint_best;
  logic [1:0]       route_valid;
  logic [1:0]       route_valid_next;
  logic [1:0][6:0]  route_best;
  logic [1:0][6:0]  route_nofar;
  logic [1:0]       route_fault;
  logic [1:0]       route_eject;

  assign hold_rst_n = rst_n;
  assign slice_live = rst_n;

  rtr_route_unit dut (.*);

  always #5 clk = ~clk;

  // cases worked out by hand from the routing rules (cube coordinates,
  // wrap vectors are the rotations of (2R+1, -R, -R-1))
  typedef struct {
    int radius;
    int node [3];
    int dest [3];
    int vc;
    int credits;
    int hops;
    int eject;
    int suspect;
    logic [6:0] usable;
    logic [6:0] best;
    logic [6:0] nofar;
    logic fault;
    logic ejected;
    logic [6:0] hint;
  } route_case_t;

  localparam int CASES = 24;
  route_case_t cases [CASES];

  initial begin
    // own node
    cases[0] = '{5, '{0, 0, 0}, '{0, 0, 0}, 0, 3, 9, 0, 0, 7'h7F, 7'h40, 7'h00, 0, 0, 7'h40};
    // one hop along e0: nofar e4 and e5
    cases[1] = '{5, '{0, 0, 0}, '{1, -1, 0}, 0, 3, 9, 0, 0, 7'h7F, 7'h01, 7'h30, 0, 0, 7'h01};
    // two best paths
    cases[2] = '{5, '{0, 0, 0}, '{2, -1, -1}, 0, 3, 9, 0, 0, 7'h7F, 7'h21, 7'h12, 0, 0, 7'h21};
    // R = 5 across the wrap: d = (-10, 10, 0), reduced by (-6, 11, -5) to (-4, -1, 5)
    cases[3] = '{5, '{5, -5, 0}, '{-5, 5, 0}, 0, 3, 9, 0, 0, 7'h7F, 7'h14, 7'h09, 0, 0, 7'h14};
    // D = R without wrap
    cases[4] = '{5, '{0, 0, 0}, '{5, 0, -5}, 0, 3, 9, 0, 0, 7'h7F, 7'h20, 7'h03, 0, 0, 7'h20};
    // R = 5 wrap: d = (-10, 0, 10) reduced by (-11, 5, 6) to (1, -5, 4)
    cases[5] = '{5, '{5, 0, -5}, '{-5, 0, 5}, 0, 3, 9, 0, 0, 7'h7F, 7'h11, 7'h24, 0, 0, 7'h11};
    // R = 1 wrap: d = (-2, 2, 0) reduced to (0, -1, 1)
    cases[6] = '{1, '{1, -1, 0}, '{-1, 1, 0}, 0, 3, 9, 0, 0, 7'h7F, 7'h10, 7'h05, 0, 0, 7'h10};
    // R = 2 wrap: d = (-4, 1, 3) reduced to (1, -1, 0)
    cases[7] = '{2, '{2, 0, -2}, '{-2, 1, 1}, 0, 3, 9, 0, 0, 7'h7F, 7'h01, 7'h30, 0, 0, 7'h01};
    // no candidate: illegal destination, ejected
    cases[8] = '{5, '{0, 0, 0}, '{10, 10, 10}, 0, 3, 9, 0, 0, 7'h7F, 7'h40, 7'h00, 0, 1, 7'h40};
    // R = 5 wrap from an off-centre node: d = (7, -7, 0) reduced to (1, 4, -5)
    cases[9] = '{5, '{-3, 5, -2}, '{4, -2, -2}, 0, 3, 9, 0, 0, 7'h7F, 7'h22, 7'h09, 0, 0, 7'h22};
    // R = 1, D = R
    cases[10] = '{1, '{0, 0, 0}, '{1, 0, -1}, 0, 3, 9, 0, 0, 7'h7F, 7'h20, 7'h03, 0, 0, 7'h20};
    // coordinates off the surface (sum 1): illegal, ejected
    cases[11] = '{5, '{0, 0, 0}, '{1, 0, 0}, 0, 3, 9, 0, 0, 7'h7F, 7'h40, 7'h00, 0, 1, 7'h40};
    // hop limit 0
    cases[12] = '{5, '{0, 0, 0}, '{1, -1, 0}, 0, 3, 0, 0, 0, 7'h7F, 7'h40, 7'h00, 0, 1, 7'h01};
    // hop limit 0 at the destination: delivered, not ejected
    cases[13] = '{5, '{0, 0, 0}, '{0, 0, 0}, 0, 3, 0, 0, 0, 7'h7F, 7'h40, 7'h00, 0, 0, 7'h40};
    // eject flag set on arrival
    cases[14] = '{5, '{0, 0, 0}, '{2, -1, -1}, 0, 3, 9, 1, 0, 7'h7F, 7'h40, 7'h00, 0, 1, 7'h21};
    // no credits: best only
    cases[15] = '{5, '{0, 0, 0}, '{1, -1, 0}, 0, 0, 9, 0, 0, 7'h7F, 7'h01, 7'h00, 0, 0, 7'h01};
    // priority: best only
    cases[16] = '{5, '{0, 0, 0}, '{1, -1, 0}, 1, 3, 9, 0, 0, 7'h7F, 7'h01, 7'h00, 0, 0, 7'h01};
    // best output faulty: fault rule takes the no-farther outputs
    cases[17] = '{5, '{0, 0, 0}, '{1, -1, 0}, 0, 3, 9, 0, 0, 7'h7E, 7'h00, 7'h30, 1, 0, 7'h01};
    // best output faulty, already suspect: eject
    cases[18] = '{5, '{0, 0, 0}, '{1, -1, 0}, 0, 3, 9, 0, 1, 7'h7E, 7'h40, 7'h00, 0, 1, 7'h01};
    // best and no-farther outputs faulty: eject
    cases[19] = '{5, '{0, 0, 0}, '{1, -1, 0}, 0, 3, 9, 0, 0, 7'h4E, 7'h40, 7'h00, 0, 1, 7'h01};
    // one of two best outputs unusable
    cases[20] = '{5, '{0, 0, 0}, '{2, -1, -1}, 0, 3, 9, 0, 0, 7'h7E, 7'h20, 7'h12, 0, 0, 7'h21};
    // priority under the fault rule
    cases[21] = '{5, '{0, 0, 0}, '{1, -1, 0}, 1, 0, 9, 0, 0, 7'h7E, 7'h00, 7'h30, 1, 0, 7'h01};
    // no credits with zero suspect and faulty best: fault rule ignores credits
    cases[22] = '{5, '{0, 0, 0}, '{1, -1, 0}, 0, 0, 9, 0, 0, 7'h7E, 7'h00, 7'h30, 1, 0, 7'h01};
    // R = 5 wrap, priority
    cases[23] = '{5, '{5, -5, 0}, '{-5, 5, 0}, 1, 3, 9, 0, 0, 7'h7F, 7'h14, 7'h00, 0, 0, 7'h14};
  end

  int errors = 0;
  int checks = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [31:0] make_word0(route_case_t c);
    logic [31:0] w;
    w = '0;
    w[4:0] = 5'(c.dest[0]);
    w[9:5] = 5'(c.dest[1]);
    w[14:10] = 5'(c.dest[2]);
    w[15] = 1'(c.vc);
    w[20:16] = 5'd3;
    w[25:21] = 5'd1;
    w[30:26] = 5'd28;
    return w;
  endfunction

  function automatic logic [31:0] make_word1(route_case_t c);
    logic [31:0] w;
    w = 32'hABCD_0000;
    w[5:0] = 6'd12;
    w[9:6] = 4'(c.credits);
    w[14:10] = 5'(c.hops);
    w[15] = 1'(c.eject);
    w[16] = 1'(c.suspect);
    return w;
  endfunction

  // expected results, checked by the monitors below
  int expect_route [2][$];
  int route_due [2][$];
  int expect_hint [$];
  int hint_due [$];

  bit sweeping = 1'b0;

  always @(negedge clk) begin
    if (rst_n && !sweeping) begin
      for (int v = 0; v < 2; v++) begin
        if (route_valid[v]) begin
          checks++;
          if (expect_route[v].size() == 0) begin
            $display("ERROR cycle %0d: unexpected route on vc %0d", cycle, v);
            errors++;
          end else begin
            int k;
            route_case_t c;
            k = expect_route[v].pop_front();
            void'(route_due[v].pop_front());
            c = cases[k];
            if (route_best[v] !== c.best || route_nofar[v] !== c.nofar || route_fault[v] !== c.fault || route_eject[v] !== c.ejected) begin
              $display("ERROR case %0d vc %0d: best %h nofar %h fault %b eject %b, expected %h %h %b %b", k, v,
                       route_best[v], route_nofar[v], route_fault[v], route_eject[v], c.best, c.nofar, c.fault, c.ejected);
              errors++;
            end
          end
        end
        if (route_due[v].size() != 0 && cycle > route_due[v][0]) begin
          $display("ERROR cycle %0d: route of case %0d on vc %0d late", cycle, expect_route[v][0], v);
          errors++;
          void'(route_due[v].pop_front());
          void'(expect_route[v].pop_front());
        end
      end
      if (hint_valid) begin
        checks++;
        if (hint_due.size() == 0 || hint_due[0] != cycle) begin
          $display("ERROR cycle %0d: hint not expected now", cycle);
          errors++;
        end else begin
          int k;
          k = expect_hint.pop_front();
          void'(hint_due.pop_front());
          if (hint_best !== cases[k].hint) begin
            $display("ERROR case %0d: hint %h, expected %h", k, hint_best, cases[k].hint);
            errors++;
          end
        end
      end else if (hint_due.size() != 0 && cycle >= hint_due[0]) begin
        $display("ERROR cycle %0d: hint of case %0d missing", cycle, expect_hint[0]);
        errors++;
        void'(hint_due.pop_front());
        void'(expect_hint.pop_front());
      end
    end
  end

  task automatic configure(int k);
    @(negedge clk);
    cfg_radius = 3'(cases[k].radius);
    cfg_node_x = 5'(cases[k].node[0]);
    cfg_node_y = 5'(cases[k].node[1]);
    cfg_node_z = 5'(cases[k].node[2]);
    usable = cases[k].usable;
    @(negedge clk);
  endtask

  // inputs change on the falling edge; the cycle counter is the number of
  // rising edges so far, so an input set now is sampled at edge cycle + 1
  task automatic send_flit0(int k);
    flit0_valid = 1'b1;
    flit0_data = make_word0(cases[k])[15:0];
    expect_hint.push_back(k);
    hint_due.push_back(cycle + 2);
  endtask

  task automatic send_word0(int k);
    word0_valid = 1'b1;
    word0_vc = 1'(cases[k].vc);
    word0_data = make_word0(cases[k]);
  endtask

  task automatic send_word1(int k);
    word1_valid = 1'b1;
    word1_vc = 1'(cases[k].vc);
    word1_data = make_word1(cases[k]);
    expect_route[cases[k].vc].push_back(k);
    route_due[cases[k].vc].push_back(cycle + 1);
  endtask

  task automatic idle();
    @(negedge clk);
    flit0_valid = 1'b0;
    word0_valid = 1'b0;
    word1_valid = 1'b0;
  endtask

  // fabric timing: flit 0, word 0 two cycles later, word 1 two cycles after that
  task automatic fabric_case(int k);
    configure(k);
    send_flit0(k);
    idle();
    idle();
    send_word0(k);
    idle();
    idle();
    send_word1(k);
    idle();
    repeat (6) idle();
  endtask

  // local timing: flit 0 with word 0, word 1 a frame later
  task automatic local_case(int k);
    configure(k);
    send_flit0(k);
    send_word0(k);
    idle();
    repeat (3) idle();
    send_word1(k);
    idle();
    repeat (6) idle();
  endtask

  // reference rules for the sweep over every destination code
  function automatic int signed5(logic [4:0] value);
    return value[4] ? int'(value) - 32 : int'(value);
  endfunction

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int distance(int x, int y, int z);
    int d;
    d = magnitude(x);
    if (magnitude(y) > d)
      d = magnitude(y);
    if (magnitude(z) > d)
      d = magnitude(z);
    return d;
  endfunction

  function automatic void reference(int r, int node [3], logic [14:0] dest, output logic [6:0] best,
                                    output logic [6:0] nofar, output logic ejected);
    int t [3];
    int d [3];
    int wrap [6][3];
    int step [6][3];
    int dd;
    bit found;
    t[0] = signed5(dest[4:0]);
    t[1] = signed5(dest[9:5]);
    t[2] = signed5(dest[14:10]);
    best = '0;
    nofar = '0;
    ejected = 1'b0;
    if (t[0] + t[1] + t[2] != 0 || distance(t[0], t[1], t[2]) > r) begin
      best = 7'h40;
      ejected = 1'b1;
      return;
    end
    wrap = '{'{2 * r + 1, -r, -r - 1}, '{r + 1, -2 * r - 1, r}, '{-r, -r - 1, 2 * r + 1},
             '{-2 * r - 1, r, r + 1}, '{-r - 1, 2 * r + 1, -r}, '{r, r + 1, -2 * r - 1}};
    step = '{'{1, -1, 0}, '{0, 1, -1}, '{-1, 0, 1}, '{-1, 1, 0}, '{0, -1, 1}, '{1, 0, -1}};
    for (int i = 0; i < 3; i++)
      d[i] = t[i] - node[i];
    found = distance(d[0], d[1], d[2]) <= r;
    for (int m = 0; m < 6 && !found; m++)
      if (distance(d[0] - wrap[m][0], d[1] - wrap[m][1], d[2] - wrap[m][2]) <= r) begin
        for (int i = 0; i < 3; i++)
          d[i] = d[i] - wrap[m][i];
        found = 1'b1;
      end
    dd = distance(d[0], d[1], d[2]);
    if (!found || dd == 0) begin
      best = 7'h40;
      ejected = !found;
      return;
    end
    for (int p = 0; p < 6; p++) begin
      int e;
      e = distance(d[0] - step[p][0], d[1] - step[p][1], d[2] - step[p][2]);
      if (e == dd - 1)
        best[p] = 1'b1;
      else if (e == dd)
        nofar[p] = 1'b1;
    end
  endfunction

  // every destination code from a few nodes at every radius, fabric timing
  int sweep_errors = 0;

  task automatic sweep();
    int nodes [4][3];
    int count;
    logic [6:0] best;
    logic [6:0] nofar;
    logic ejected;
    nodes = '{'{0, 0, 0}, '{1, -1, 0}, '{-1, 2, -1}, '{5, 0, -5}};
    count = 0;
    usable = 7'h7F;
    sweeping = 1'b1;
    for (int r = 1; r <= 5; r++)
      for (int n = 0; n < 4; n++) begin
        if (distance(nodes[n][0], nodes[n][1], nodes[n][2]) > r)
          continue;
        @(negedge clk);
        cfg_radius = 3'(r);
        cfg_node_x = 5'(nodes[n][0]);
        cfg_node_y = 5'(nodes[n][1]);
        cfg_node_z = 5'(nodes[n][2]);
        for (int code = 0; code < 32768; code++) begin
          reference(r, nodes[n], 15'(code), best, nofar, ejected);
          @(negedge clk);
          word0_valid = 1'b1;
          word0_vc = 1'b0;
          word0_data = {17'd0, 15'(code)};
          flit0_valid = 1'b1;
          flit0_data = {1'b0, 15'(code)};
          @(negedge clk);
          word0_valid = 1'b0;
          flit0_valid = 1'b0;
          @(negedge clk);
          if (hint_best !== best && sweep_errors < 10) begin
            $display("ERROR sweep R %0d node %0d dest %h: hint %h, expected %h", r, n, code, hint_best, best);
            sweep_errors++;
          end
          @(negedge clk);
          @(negedge clk);
          word1_valid = 1'b1;
          word1_vc = 1'b0;
          word1_data = 32'h0000_24C8;
          @(negedge clk);
          word1_valid = 1'b0;
          checks++;
          if (route_valid[0] !== 1'b1 || route_best[0] !== best || route_nofar[0] !== nofar || route_eject[0] !== ejected) begin
            if (sweep_errors < 10)
              $display("ERROR sweep R %0d node %0d dest %h: valid %b best %h nofar %h eject %b, expected %h %h %b",
                       r, n, code, route_valid[0], route_best[0], route_nofar[0], route_eject[0], best, nofar, ejected);
            sweep_errors++;
          end
          count++;
        end
      end
    @(negedge clk);
    sweeping = 1'b0;
    errors += sweep_errors;
    $display("sweep: %0d destinations, %0d errors", count, sweep_errors);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int k = 0; k < CASES; k++) begin
      fabric_case(k);
    end
    for (int k = 0; k < CASES; k++) begin
      local_case(k);
    end

    // priority packet embedded between a normal packet's word 0 and word 1,
    // its flit 0 arriving in the cycle of the normal word 0
    configure(2);
    send_flit0(2);
    idle();
    idle();
    send_word0(2);
    send_flit0(16);
    idle();
    idle();
    send_word0(16);
    idle();
    send_word1(16);
    // word 1 two cycles after word 0 is faster than a link delivers it, so the
    // geometry is one cycle late here
    route_due[1][route_due[1].size() - 1] = cycle + 2;
    idle();
    send_word1(2);
    idle();
    repeat (8) idle();

    // both channels decided in the same cycle
    configure(1);
    send_word0(1);
    idle();
    send_word0(16);
    idle();
    repeat (3) idle();
    send_word1(1);
    idle();
    send_word1(16);
    idle();
    repeat (8) idle();

    // a word 0 without its word 1 is replaced by the next packet on the channel
    configure(2);
    send_word0(1);
    idle();
    send_word0(2);
    idle();
    repeat (2) idle();
    send_word1(2);
    idle();
    repeat (8) idle();

    // word 1 before the geometry is ready: word 0 and word 1 one cycle apart,
    // decided once the geometry is stored
    configure(9);
    send_word0(9);
    idle();
    send_word1(9);
    route_due[cases[9].vc][route_due[cases[9].vc].size() - 1] = cycle + 3;
    idle();
    repeat (8) idle();

    sweep();

    for (int v = 0; v < 2; v++) begin
      if (expect_route[v].size() != 0) begin
        $display("ERROR: %0d routes missing on vc %0d", expect_route[v].size(), v);
        errors++;
      end
    end
    if (expect_hint.size() != 0) begin
      $display("ERROR: %0d hints missing", expect_hint.size());
      errors++;
    end

    if (errors == 0) begin
      $display("PASS route unit: %0d checks", checks);
      $finish;
    end else begin
      $display("FAIL route unit: %0d errors in %0d checks", errors, checks);
      $fatal(1);
    end
  end

endmodule
