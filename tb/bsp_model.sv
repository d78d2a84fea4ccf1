// Beam-search processor reference model

package bsp_model_pkg;

  localparam int LANES = 10;
  localparam int BEAMS = 512;

  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;
  localparam bit [1:0] RESP_DECERR = 2'b11;

  localparam int DECISION_ACCEPT = 1;
  localparam int DECISION_REJECT = 2;
  localparam int DECISION_TRUNCATE = 3;

  // Register addresses
  localparam int ADDR_ID = 'h000;
  localparam int ADDR_CONTROL = 'h004;
  localparam int ADDR_STATUS = 'h008;
  localparam int ADDR_SETUP = 'h00C;
  localparam int ADDR_SNAPSHOT_COUNT = 'h010;
  localparam int ADDR_MALFORMED_COUNT = 'h014;
  localparam int ADDR_UPDATE_COUNT = 'h018;
  localparam int ADDR_OCCUPANCY_COUNT = 'h01C;
  localparam int ADDR_ACCEPT_COUNT = 'h020;
  localparam int ADDR_DECISION_COUNT = 'h024;
  localparam int ADDR_EARLY_COUNT = 'h028;
  localparam int ADDR_LEVEL = 'h100;
  localparam int ADDR_STATS = 'h1000;
  localparam int ADDR_STATS_END = 'h1800;
  localparam int ADDR_CODEBOOK = 'h2000;

  localparam bit [31:0] ID_VALUE = 32'h4253_5002;

  // Threshold range, which is also the range of S in the record
  localparam int THRESHOLD_MAX = 262143;
  localparam int THRESHOLD_MIN = -262144;
  localparam bit [31:0] ACCEPT_NEVER = 32'h0003_FFFF;
  localparam bit [31:0] REJECT_NEVER = 32'hFFFC_0000;

  localparam int COMMAND_ENTRIES = 24;

  typedef struct {
    int i;
    int q;
  } sample_t;

  typedef sample_t snapshot_t[8];

  typedef struct {
    int beam;
    int level;
    int parent;
    int decision;
    int snapshots;
    int score;
    longint energy;
  } hypothesis_t;

  typedef struct {
    bit [1:0] resp;
    bit [31:0] data;
    bit known;
  } access_t;

  function automatic int level_base(int roots, int level);
    return roots * ((1 << (2 * level)) - 1) / 3;
  endfunction

  function automatic int child_beam(int roots, int beam, int level, int k);
    return level_base(roots, level + 1) + 4 * (beam - level_base(roots, level)) + k;
  endfunction

  function automatic int phasor_i(bit [95:0] vector, int k);
    bit [5:0] field;
    field = vector[12 * k +: 6];
    return int'($signed(field));
  endfunction

  function automatic int phasor_q(bit [95:0] vector, int k);
    bit [5:0] field;
    field = vector[12 * k + 6 +: 6];
    return int'($signed(field));
  endfunction

  // Form E from one snapshot and one phasor vector
  function automatic longint beam_energy(snapshot_t x, bit [95:0] vector);
    longint yi;
    longint yq;
    longint ri;
    longint rq;
    yi = 0;
    yq = 0;
    for (int k = 0; k < 8; k++) begin
      yi += longint'(x[k].i) * phasor_i(vector, k) + longint'(x[k].q) * phasor_q(vector, k);
      yq += longint'(x[k].q) * phasor_i(vector, k) - longint'(x[k].i) * phasor_q(vector, k);
    end
    ri = yi >>> 6;
    rq = yq >>> 6;
    return ri * ri + rq * rq;
  endfunction

  function automatic longint saturate(longint value);
    if (value > 64'sd2147483647) return 64'sd2147483647;
    if (value < -64'sd2147483648) return -64'sd2147483648;
    return value;
  endfunction

  function automatic bit [18:0] record_statistic(int score);
    if (score > THRESHOLD_MAX) return 19'(THRESHOLD_MAX);
    if (score < THRESHOLD_MIN) return 19'(THRESHOLD_MIN);
    return 19'(score);
  endfunction

  // Read S back from a record, sign-extended
  function automatic int record_score(bit [31:0] word);
    return int'($signed(word[18:0]));
  endfunction

  function automatic bit threshold_fits(bit [31:0] value);
    return int'(value) >= THRESHOLD_MIN && int'(value) <= THRESHOLD_MAX;
  endfunction

  class bsp_model;

    // Configuration registers, raw
    bit [31:0] setup;
    bit [31:0] accept_reg[4];
    bit [31:0] reject_reg[4];
    bit [31:0] bias_reg[4];
    bit [31:0] limits_reg[4];

    // Memories, with what is known of them
    bit [31:0] codebook[BEAMS][3];
    bit codebook_known[BEAMS][3];
    bit [31:0] stats[BEAMS];
    bit stats_known[BEAMS];

    // Counters and search state
    bit [31:0] snapshot_count;
    bit [31:0] malformed_count;
    bit [31:0] update_count;
    bit [31:0] accept_count;
    bit [31:0] decision_count;
    bit [15:0] search_number;
    bit busy;
    bit early_zero;

    // Prediction of the running search
    hypothesis_t expected[$];
    bit [31:0] expected_commands[$];
    bit [31:0] expected_end;
    int survivor_total;
    bit prediction_error;
    string problems[$];

    function new();
      for (int b = 0; b < BEAMS; b++) begin
        for (int m = 0; m < 3; m++) codebook_known[b][m] = 0;
        stats_known[b] = 0;
      end
      reset_core();
    endfunction

    // Apply the core reset
    function void reset_core();
      setup = 32'h0000_0001;
      for (int l = 0; l < 4; l++) begin
        accept_reg[l] = ACCEPT_NEVER;
        reject_reg[l] = REJECT_NEVER;
        bias_reg[l] = 32'h0;
        limits_reg[l] = 32'h0000_0100;
      end
      snapshot_count = 0;
      malformed_count = 0;
      update_count = 0;
      accept_count = 0;
      decision_count = 0;
      search_number = 0;
      busy = 0;
      early_zero = 1;
      expected.delete();
      expected_commands.delete();
    endfunction

    function int roots();
      return int'(setup[2:0]);
    endfunction

    function int deepest();
      return int'(setup[5:4]);
    endfunction

    function int level_shift(int level);
      return int'(limits_reg[level][4:0]);
    endfunction

    function int level_max(int level);
      int value;
      value = int'(limits_reg[level][15:8]);
      return (value == 0) ? 1 : value;
    endfunction

    function bit [95:0] phasors(int beam);
      return {codebook[beam][2], codebook[beam][1], codebook[beam][0]};
    endfunction

    function bit phasors_known(int beam);
      return codebook_known[beam][0] && codebook_known[beam][1] && codebook_known[beam][2];
    endfunction

    // Run the SPRT of one hypothesis with a fixed energy
    function void decide(int level, longint energy, output int decision, output int count, output int score);
      longint s;
      longint step;
      int n;
      s = 0;
      n = 0;
      decision = 0;
      step = (energy >> level_shift(level)) - longint'(bias_reg[level][23:0]);
      while (decision == 0) begin
        s = saturate(s + step);
        n++;
        if (s >= longint'($signed(accept_reg[level]))) decision = DECISION_ACCEPT;
        else if (s <= longint'($signed(reject_reg[level]))) decision = DECISION_REJECT;
        else if (n >= level_max(level)) decision = DECISION_TRUNCATE;
      end
      count = n;
      score = int'(s);
    endfunction

    function bit [31:0] command_word(hypothesis_t h);
      return {2'b01, h.level[1:0], 3'b000, h.beam[8:0], h.snapshots[7:0], search_number[7:0]};
    endfunction

    function bit [31:0] record_word(hypothesis_t h);
      return {h.decision[1:0], h.snapshots[7:0], search_number[2:0], record_statistic(h.score)};
    endfunction

    // Predict a search whose snapshots all equal x
    function void predict_search(snapshot_t x);
      int pending[$];
      int pending_level[$];
      int pending_parent[$];
      bit [9:0] accepted;
      expected.delete();
      expected_commands.delete();
      survivor_total = 0;
      prediction_error = 0;
      for (int r = 0; r < roots(); r++) begin
        pending.push_back(r);
        pending_level.push_back(0);
        pending_parent.push_back(-1);
      end
      while (pending.size() > 0) begin
        hypothesis_t h;
        h.beam = pending.pop_front();
        h.level = pending_level.pop_front();
        h.parent = pending_parent.pop_front();
        if (!phasors_known(h.beam)) prediction_error = 1;
        h.energy = beam_energy(x, phasors(h.beam));
        decide(h.level, h.energy, h.decision, h.snapshots, h.score);
        expected.push_back(h);
        if (h.decision == DECISION_ACCEPT) begin
          expected_commands.push_back(command_word(h));
          if (h.level < deepest()) begin
            survivor_total++;
            for (int k = 0; k < 4; k++) begin
              pending.push_back(child_beam(roots(), h.beam, h.level, k));
              pending_level.push_back(h.level + 1);
              pending_parent.push_back(h.beam);
            end
          end
        end
      end
      accepted = (expected_commands.size() > 1023) ? 10'd1023 : 10'(expected_commands.size());
      expected_end = {2'b10, 4'b0000, accepted, search_number};
    endfunction

    // Take the results of the predicted search
    function void finish_search();
      int updates;
      updates = 0;
      foreach (expected[i]) begin
        hypothesis_t h;
        h = expected[i];
        stats[h.beam] = record_word(h);
        stats_known[h.beam] = 1;
        updates += h.snapshots;
      end
      accept_count = expected_commands.size();
      decision_count = expected.size();
      update_count += updates;
      early_zero = (survivor_total <= 16);
      busy = 0;
    endfunction

    // Drop a search that a core reset cuts short, whose records may be written or not
    function void abort_search();
      foreach (expected[i]) stats_known[expected[i].beam] = 0;
      expected.delete();
      expected_commands.delete();
      busy = 0;
    endfunction

    // Compare the words of a search with the prediction, as a set with its order rules
    function void check_commands(bit [31:0] words[$]);
      int remaining[bit [31:0]];
      int position[int];
      problems.delete();
      foreach (expected_commands[i]) begin
        if (remaining.exists(expected_commands[i])) remaining[expected_commands[i]]++;
        else remaining[expected_commands[i]] = 1;
      end
      remaining[expected_end] = 1;
      foreach (words[i]) begin
        if (!remaining.exists(words[i]) || remaining[words[i]] == 0)
          problems.push_back($sformatf("unexpected or repeated command 0x%h", words[i]));
        else remaining[words[i]]--;
        if (words[i][31:30] == 2'b01) position[int'(words[i][24:16])] = i;
      end
      foreach (remaining[word])
        if (remaining[word] != 0) problems.push_back($sformatf("command 0x%h missing", word));
      if (words.size() == 0 || words[words.size() - 1] != expected_end)
        problems.push_back("end word is not the last word of the search");
      foreach (expected[i])
        if (expected[i].decision == DECISION_ACCEPT && position.exists(expected[i].beam) && position.exists(expected[i].parent))
          if (position[expected[i].parent] > position[expected[i].beam])
            problems.push_back($sformatf("command of beam %0d leaves after its child %0d", expected[i].parent, expected[i].beam));
    endfunction

    function int find_expected(int beam);
      foreach (expected[i])
        if (expected[i].beam == beam) return i;
      return -1;
    endfunction

    // Count snapshot events at the ports
    function void snapshot_complete();
      snapshot_count++;
    endfunction

    function void snapshot_malformed();
      malformed_count++;
    endfunction

    function bit [31:0] merge(bit [31:0] old_value, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] value;
      value = old_value;
      for (int b = 0; b < 4; b++)
        if (strobe[b]) value[8 * b +: 8] = data[8 * b +: 8];
      return value;
    endfunction

    // Execute an AXI write
    function bit [1:0] write(int address, bit [31:0] data, bit [3:0] strobe);
      int a;
      a = address & 'h3FFC;
      if (a == ADDR_CONTROL) begin
        if (busy) return RESP_SLVERR;
        if (strobe[0] && data[0]) begin
          busy = 1;
          search_number++;
          accept_count = 0;
          decision_count = 0;
          early_zero = 0;
        end
        return RESP_OKAY;
      end
      if (a == ADDR_SETUP) begin
        bit [31:0] value;
        if (busy) return RESP_SLVERR;
        value = merge(setup, data, strobe) & 32'h0000_0037;
        if (value[2:0] == 0 || value[2:0] > 6) return RESP_SLVERR;
        setup = value;
        return RESP_OKAY;
      end
      if (a == ADDR_ID || a == ADDR_STATUS || (a >= ADDR_SNAPSHOT_COUNT && a <= ADDR_EARLY_COUNT))
        return RESP_SLVERR;
      if (a >= ADDR_LEVEL && a < ADDR_LEVEL + 'h40) begin
        int l;
        l = (a - ADDR_LEVEL) / 16;
        if (busy) return RESP_SLVERR;
        case ((a - ADDR_LEVEL) % 16)
          0: begin
            if (!threshold_fits(merge(accept_reg[l], data, strobe))) return RESP_SLVERR;
            accept_reg[l] = merge(accept_reg[l], data, strobe);
          end
          4: begin
            if (!threshold_fits(merge(reject_reg[l], data, strobe))) return RESP_SLVERR;
            reject_reg[l] = merge(reject_reg[l], data, strobe);
          end
          8: bias_reg[l] = merge(bias_reg[l], data, strobe) & 32'h00FF_FFFF;
          default: limits_reg[l] = merge(limits_reg[l], data, strobe) & 32'h0000_FF1F;
        endcase
        return RESP_OKAY;
      end
      if (a >= ADDR_STATS && a < ADDR_STATS_END) return RESP_SLVERR;
      if (a >= ADDR_CODEBOOK) begin
        int b;
        int m;
        b = (a - ADDR_CODEBOOK) / 16;
        m = ((a - ADDR_CODEBOOK) % 16) / 4;
        if (busy) return RESP_SLVERR;
        if (m < 3) begin
          codebook[b][m] = merge(codebook[b][m], data, strobe);
          if (strobe == 4'hF) codebook_known[b][m] = 1;
        end
        return RESP_OKAY;
      end
      return RESP_DECERR;
    endfunction

    function bit [31:0] status();
      return {search_number, 8'(LANES), 7'b0, busy};
    endfunction

    // Predict an AXI read
    function access_t read(int address);
      access_t r;
      int a;
      a = address & 'h3FFC;
      r.resp = RESP_OKAY;
      r.data = 0;
      r.known = 1;
      if (a == ADDR_ID) r.data = ID_VALUE;
      else if (a == ADDR_CONTROL) r.data = 0;
      else if (a == ADDR_STATUS) r.data = status();
      else if (a == ADDR_SETUP) r.data = setup;
      else if (a == ADDR_SNAPSHOT_COUNT) r.data = snapshot_count;
      else if (a == ADDR_MALFORMED_COUNT) r.data = malformed_count;
      else if (a == ADDR_UPDATE_COUNT) begin
        r.data = update_count;
        r.known = !busy;
      end
      else if (a == ADDR_OCCUPANCY_COUNT) r.known = 0;
      else if (a == ADDR_ACCEPT_COUNT) begin
        r.data = accept_count;
        r.known = !busy;
      end
      else if (a == ADDR_DECISION_COUNT) begin
        r.data = decision_count;
        r.known = !busy;
      end
      else if (a == ADDR_EARLY_COUNT) begin
        r.data = 0;
        r.known = !busy && early_zero;
      end
      else if (a >= ADDR_LEVEL && a < ADDR_LEVEL + 'h40) begin
        int l;
        l = (a - ADDR_LEVEL) / 16;
        case ((a - ADDR_LEVEL) % 16)
          0: r.data = accept_reg[l];
          4: r.data = reject_reg[l];
          8: r.data = bias_reg[l];
          default: r.data = limits_reg[l];
        endcase
      end
      else if (a >= ADDR_STATS && a < ADDR_STATS_END) begin
        int b;
        b = (a - ADDR_STATS) / 4;
        r.data = stats[b];
        r.known = stats_known[b] && !busy;
      end
      else if (a >= ADDR_CODEBOOK) begin
        int b;
        int m;
        b = (a - ADDR_CODEBOOK) / 16;
        m = ((a - ADDR_CODEBOOK) % 16) / 4;
        if (busy) r.resp = RESP_SLVERR;
        else if (m < 3) begin
          r.data = codebook[b][m];
          r.known = codebook_known[b][m];
        end
      end
      else r.resp = RESP_DECERR;
      return r;
    endfunction

    // Mark codebook words as written by the bench
    function void codebook_learn(int beam, int word, bit [31:0] value);
      codebook[beam][word] = value;
      codebook_known[beam][word] = 1;
    endfunction

    function void stats_learn(int beam, bit [31:0] value);
      stats[beam] = value;
      stats_known[beam] = 1;
    endfunction

  endclass

endpackage
