// Placement mixes of the reference model

module model_placement_mix;

  import rbs_pkg::*;
  import rbs_model_pkg::*;

  typedef struct {
    int index;
    logic [31:0] data;
    real first_ns;
    real sure_ns;
  } write_t;

  // Frame 25 of the random test with seed 34 at 8.333 ns, as the engine sent it with entries 600 to 603 new and 604 to
  // 606 old. Its placements 600 to 606 were rewritten one by one, 20 edges apart, while the frame was due. Times are
  // edges of clk_core, whose edge 0 fell at 4.167 ns in that run, and the trigger is placed so that the first read can
  // come before the first rewrite.
  localparam real PERIOD_NS = 8.333;
  localparam real EDGE0_NS = 4.167;
  localparam int FRAME = 25;
  localparam int FIRST = 600;
  localparam int COUNT = 7;
  localparam longint DUE_EDGE = 16770;
  localparam longint HEADER_EDGE = 16989;
  localparam logic [7:0] ALIVE = 8'd6;
  localparam logic [63:0] DESCRIPTOR = 64'h0000_0007_4b05_d604;

  // Entries as first written, and their rewrites with the edge of each write's handshake
  write_t layouts[] = '{
    '{600, 32'h01b329d0, 72167.947, 72301.275}, '{601, 32'h01535b21, 72334.607, 72467.935},
    '{602, 32'h02248271, 72501.267, 72634.595}, '{603, 32'h0022f94a, 72667.927, 72801.255},
    '{604, 32'h00d0d8e7, 72834.587, 72967.915}, '{605, 32'h016088b9, 73001.247, 73134.575},
    '{606, 32'h0225c231, 73167.907, 73301.235}
  };

  logic [31:0] rewrites[COUNT] = '{32'h0015629d, 32'h011340be, 32'h0121eb47, 32'h021a6343, 32'h00470814, 32'h0029a296,
                                   32'h006540fc};
  localparam longint REWRITE_EDGE = 16780;
  localparam int REWRITE_SPACING = 20;

  write_t signals[] = '{
    '{20, 32'h03c537fe, 5053.965, 5253.957},
    '{185, 32'h1caea9dd, 6428.910, 6628.902},
    '{185, 32'h0d39e651, 138431.963, 138631.955},
    '{190, 32'h18472446, 6470.575, 6670.567},
    '{190, 32'hb7058b17, 138290.302, 138490.294},
    '{190, 32'h99191037, 138398.631, 138598.623},
    '{190, 32'h92872125, 138515.293, 138715.285},
    '{190, 32'h1766ba2f, 138581.957, 138781.949},
    '{219, 32'hfaa71397, 6712.232, 6912.224},
    '{219, 32'he5feff64, 138265.303, 138465.295},
    '{231, 32'h20c102a8, 6812.228, 7012.220},
    '{231, 32'hf17ec89b, 138081.977, 138281.969},
    '{231, 32'hcf248488, 138640.288, 138840.280},
    '{252, 32'h660f6fde, 6987.221, 7187.213},
    '{330, 32'hee017ee2, 7637.195, 7837.187},
    '{330, 32'h34727024, 117724.458, 117924.450},
    '{330, 32'hf3bc3ec3, 117916.117, 118116.109},
    '{330, 32'haea5fb57, 118266.103, 118466.095},
    '{330, 32'ha21a00cc, 119116.069, 119316.061},
    '{330, 32'he2763bb6, 139231.931, 139431.923},
    '{330, 32'h205e20f5, 139248.597, 139448.589},
    '{330, 32'h60473680, 139431.923, 139631.915},
    '{330, 32'h3dfa6da9, 139756.910, 139956.902},
    '{330, 32'ha2ec1b90, 140398.551, 140598.543},
    '{330, 32'hf130867d, 141315.181, 141515.173},
    '{445, 32'h1b757277, 8595.490, 8795.482},
    '{464, 32'ha1147c49, 8753.817, 8953.809},
    '{551, 32'h6a472a4c, 9478.788, 9678.780},
    '{561, 32'h5d7d2583, 9562.118, 9762.110},
    '{625, 32'h192c5765, 10095.430, 10295.422},
    '{662, 32'h1ca3bf2a, 10403.751, 10603.743},
    '{669, 32'hd80426cd, 10462.082, 10662.074},
    '{801, 32'h856ac00e, 11562.038, 11762.030},
    '{835, 32'hd5209523, 11845.360, 12045.352},
    '{839, 32'hcaa15bd8, 11878.692, 12078.684}
  };

  // Beats that the engine sent
  logic [63:0] sent[$] = '{64'h0000000605170019, 64'h00000073cca20000, 64'h02ba2f0000002b7b, 64'h0000100000000000};

  int failures;

  // Load a fresh model with the frame's history, each rewrite taking effect and holding the packer at its stated edge,
  // and make the frame due
  function automatic rbs_model replay();
    rbs_model model;
    real handshake_ns;
    model = new(PERIOD_NS);
    model.edge0_ns = EDGE0_NS;
    model.error_limit = 4;
    foreach (signals[i]) model.write_signal(signals[i].index, signals[i].data, 4'hF, signals[i].first_ns, signals[i].sure_ns);
    foreach (layouts[i]) model.write_layout(layouts[i].index, layouts[i].data, layouts[i].first_ns, layouts[i].sure_ns);
    for (int i = 0; i < COUNT; i++) begin
      handshake_ns = model.edge_ns(REWRITE_EDGE + REWRITE_SPACING * i);
      model.write_layout(FIRST + i, rewrites[i], model.after_handshake(handshake_ns, LAYOUT_WRITE_EDGE),
                         model.after_handshake(handshake_ns, LAYOUT_WRITE_EDGE));
      model.layout_access(handshake_ns);
    end
    model.commit_descriptor(FRAME, DESCRIPTOR, 73451.229, 73584.557);
    model.run = 1;
    model.counter[FRAME] = ALIVE;
    model.trigger(FRAME, model.edge_ns(DUE_EDGE));
    return model;
  endfunction

  // Check one frame with its header at header_edge and tell whether the model took it
  function automatic bit accepted(rbs_model model, logic [63:0] data[$], longint header_edge = HEADER_EDGE);
    logic [7:0] keep[$];
    bit last[$];
    logic [3:0] dest[$];
    descriptor_t d;
    d = as_descriptor(DESCRIPTOR);
    foreach (data[k]) begin
      keep.push_back(k == 0 || 8 * k <= int'(d.length) ? 8'hFF : 8'((1 << (int'(d.length) - 8 * (k - 1))) - 1));
      last.push_back(k == data.size() - 1);
      dest.push_back(d.channel);
    end
    model.check_frame(data, keep, last, dest, model.edge_ns(header_edge));
    return model.errors == 0 && model.frames_pending() == 0;
  endfunction

  // Beats of the frame for one mix, bit i of old set where entry FIRST + i is old, with the signal values that the
  // placements read when the first read is at edge first
  function automatic void frame_of_mix(int old, longint first, output logic [63:0] data[$]);
    rbs_model model;
    descriptor_t d;
    placement_t p;
    longint reads[$];
    logic [31:0] mix[$];
    logic [31:0] values[$];
    logic [63:0] found[$];
    longint from_edge[$];
    longint until_edge[$];
    logic [7:0] payload[64];
    logic [7:0] keep[$];
    bit last[$];
    model = replay();
    d = as_descriptor(DESCRIPTOR);
    model.read_edges(first, COUNT, reads);
    for (int i = 0; i < COUNT; i++) mix.push_back(old[i] ? layouts[i].data : rewrites[i]);
    foreach (mix[i]) begin
      p = as_placement(mix[i]);
      model.spans_between(model.value_versions[p.signal], reads[i] + SIGNAL_READ_DELAY, reads[i] + SIGNAL_READ_DELAY, found,
                          from_edge, until_edge);
      values.push_back(found[found.size() - 1][31:0]);
    end
    build_payload(d, mix, values, ALIVE, payload);
    build_beats(FRAME, d, ALIVE, payload, data, keep, last);
  endfunction

  // Earliest first read after the due edge that reads the first k entries new and the rest old
  function automatic longint first_of_mix(int k);
    rbs_model model;
    longint reads[$];
    bit fits;
    model = replay();
    for (longint first = DUE_EDGE + TRIGGER_TO_FIRST_READ; first < HEADER_EDGE; first++) begin
      model.read_edges(first, COUNT, reads);
      fits = 1;
      for (int i = 0; i < COUNT; i++)
        if ((reads[i] >= REWRITE_EDGE + REWRITE_SPACING * i + LAYOUT_WRITE_EDGE) != (i < k)) fits = 0;
      if (fits) return first;
    end
    return -1;
  endfunction

  function automatic string mix_name(int old);
    string name;
    name = "";
    for (int i = 0; i < COUNT; i++) name = {name, $sformatf(" %0d %s", FIRST + i, old[i] ? "old" : "new")};
    return name.substr(1, name.len() - 1);
  endfunction

  function automatic void expect_result(string what, bit taken, bit wanted);
    if (taken == wanted) $display("model_placement_mix: %s %s", what, taken ? "accepted" : "rejected");
    else begin
      $display("model_placement_mix: FAIL, %s %s", what, taken ? "accepted" : "rejected");
      failures++;
    end
  endfunction

  initial begin
    rbs_model model;
    logic [63:0] data[$];
    longint first;
    longint short_edge;
    longint reads[$];
    int old;
    failures = 0;

    // Check the frame that the engine sent
    $display("model_placement_mix: frame %0d as sent, entries %0d to %0d new and %0d to %0d old", FRAME, FIRST, FIRST + 3,
             FIRST + 4, FIRST + COUNT - 1);
    expect_result("frame as sent", accepted(replay(), sent), 1);

    // Plant one entry read stale after its rewrite took effect, while the next entries were read new
    $display("model_placement_mix: planted frame, entry %0d old and %0d to %0d new", FIRST, FIRST + 1, FIRST + COUNT - 1);
    frame_of_mix(1, first_of_mix(COUNT), data);
    expect_result("planted frame", accepted(replay(), data), 0);

    // Check each mix that can have been read, the first k entries new and the rest old
    for (int k = 0; k <= COUNT; k++) begin
      old = ((1 << COUNT) - 1) & ~((1 << k) - 1);
      first = first_of_mix(k);
      if (first < 0) begin
        $display("model_placement_mix: FAIL, no first read gives the mix %s", mix_name(old));
        failures++;
        continue;
      end
      frame_of_mix(old, first, data);
      expect_result($sformatf("mix %s, first read at edge %0d", mix_name(old), first), accepted(replay(), data), 1);
    end

    // Fail when the search is cut short, even where the mix sent was found
    $display("model_placement_mix: frame as sent, at most %0d mixes", COUNT);
    model = replay();
    model.mix_limit = COUNT;
    expect_result("frame as sent", accepted(model, sent), 0);
    $display("model_placement_mix: frame as sent, at most 20 search steps");
    model = replay();
    model.mix_step_limit = 20;
    expect_result("frame as sent", accepted(model, sent), 0);

    // Fail when the header comes one edge too soon for the reads in list order with the first entry new
    first = first_of_mix(1);
    frame_of_mix(((1 << COUNT) - 1) & ~1, first, data);
    model = replay();
    model.read_edges(first, COUNT, reads);
    short_edge = reads[COUNT - 1] + HEADER_AFTER_LAST_READ + (int'(as_descriptor(DESCRIPTOR).length) + 7) / 8 - 1;
    $display("model_placement_mix: entry %0d new and %0d to %0d old, header at edge %0d", FIRST, FIRST + 1,
             FIRST + COUNT - 1, short_edge);
    expect_result("short frame", accepted(replay(), data, short_edge), 0);
    expect_result("the same frame one edge later", accepted(replay(), data, short_edge + 1), 1);

    if (failures == 0) $display("model_placement_mix: PASS");
    else $fatal(1, "model_placement_mix: FAIL, %0d checks failed", failures);
    $finish;
  end

endmodule
