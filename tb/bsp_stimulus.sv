// Beam-search processor stimulus functions

package bsp_stimulus_pkg;

  import bsp_model_pkg::*;

  localparam int MODE_ANY = 0;
  localparam int MODE_LOW = 1;
  localparam int MODE_HIGH = 2;

  // Largest energy that a quadrant snapshot of amplitude 64 can give
  localparam longint QUADRANT_ENERGY_LIMIT = 2 * 248 * 248;

  // Static functions, kept in a class so that each stays one function in the simulation build
  class stimulus;

    static bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

    // Seed the bench's own generator, so that every simulator draws alike
    static function void random_seed(int seed);
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (random_state == 0) random_state = 1;
      void'(random_word());
    endfunction

    static function bit [31:0] random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[47:16];
    endfunction

    static function int random_range(int low, int high);
      bit [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(random_word() % span);
    endfunction

    static function bit random_chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    // Build a snapshot of quarter-turn phases, x(k) = 64 j^phase(k)
    static function snapshot_t quadrant_snapshot(int phase[8]);
      snapshot_t x;
      for (int k = 0; k < 8; k++) begin
        case (phase[k] & 3)
          0: begin x[k].i = 64; x[k].q = 0; end
          1: begin x[k].i = 0; x[k].q = 64; end
          2: begin x[k].i = -64; x[k].q = 0; end
          default: begin x[k].i = 0; x[k].q = -64; end
        endcase
      end
      return x;
    endfunction

    static function snapshot_t random_snapshot(int amplitude);
      snapshot_t x;
      for (int k = 0; k < 8; k++) begin
        x[k].i = random_range(-amplitude, amplitude - 1);
        x[k].q = random_range(-amplitude, amplitude - 1);
      end
      return x;
    endfunction

    static function snapshot_t zero_snapshot();
      snapshot_t x;
      for (int k = 0; k < 8; k++) begin
        x[k].i = 0;
        x[k].q = 0;
      end
      return x;
    endfunction

    static function bit [95:0] random_vector();
      return {random_word(), random_word(), random_word()};
    endfunction

    // Order outcomes by the energy that gives them
    static function int outcome_rank(int decision, int count, int limit);
      if (decision == DECISION_REJECT) return count - 1;
      if (decision == DECISION_TRUNCATE) return limit;
      return 2 * limit + 1 - count;
    endfunction

    static function int energy_rank(bsp_model model, int level, longint energy);
      int decision;
      int count;
      int score;
      model.decide(level, energy, decision, count, score);
      return outcome_rank(decision, count, model.level_max(level));
    endfunction

    // Find the least energy whose outcome ranks at least rank
    static function longint energy_bound(bsp_model model, int level, int rank);
      longint low;
      longint high;
      low = 0;
      high = QUADRANT_ENERGY_LIMIT + 1;
      while (low < high) begin
        longint middle;
        middle = (low + high) / 2;
        if (energy_rank(model, level, middle) >= rank) high = middle;
        else low = middle + 1;
      end
      return low;
    endfunction

    // Split a total into eight parts of -31 to 31
    static function void split_total(int total, output int part[8]);
      int remaining;
      remaining = total;
      for (int k = 0; k < 8; k++) begin
        int low;
        int high;
        low = remaining - 31 * (7 - k);
        high = remaining + 31 * (7 - k);
        if (low < -31) low = -31;
        if (high > 31) high = 31;
        part[k] = (k == 7) ? remaining : random_range(low, high);
        remaining -= part[k];
      end
    endfunction

    // Make the phasor vector that gives beam sample 64 (yi + j yq) under a quadrant snapshot
    static function bit [95:0] quadrant_vector(int phase[8], int yi, int yq);
      int ci[8];
      int cq[8];
      bit [95:0] vector;
      split_total(yi, ci);
      split_total(yq, cq);
      for (int k = 0; k < 8; k++) begin
        int wi;
        int wq;
        case (phase[k] & 3)
          0: begin wi = ci[k]; wq = -cq[k]; end
          1: begin wi = cq[k]; wq = ci[k]; end
          2: begin wi = -ci[k]; wq = cq[k]; end
          default: begin wi = -cq[k]; wq = -ci[k]; end
        endcase
        vector[12 * k +: 6] = 6'(wi);
        vector[12 * k + 6 +: 6] = 6'(wq);
      end
      return vector;
    endfunction

    // Steer a beam of one level to a chosen outcome under a quadrant snapshot
    static function bit steer_vector(bsp_model model, int level, int decision, int count, int mode,
                                        int phase[8], output bit [95:0] vector);
      int rank;
      longint low;
      longint high;
      longint target;
      longint best_error;
      int best_i;
      int best_q;
      int start;
      rank = outcome_rank(decision, count, model.level_max(level));
      low = energy_bound(model, level, rank);
      high = energy_bound(model, level, rank + 1);
      if (low >= high) return 0;
      if (mode == MODE_LOW) target = low;
      else if (mode == MODE_HIGH) target = high - 1;
      else target = low + longint'(random_word() % 32'(high - low));
      best_error = -1;
      best_i = 0;
      best_q = 0;
      start = random_range(0, 248);
      for (int step = 0; step <= 248; step++) begin
        int yq;
        longint rest;
        int yi;
        yq = (start + step) % 249;
        rest = target - longint'(yq) * yq;
        if (rest < 0) continue;
        yi = int'($sqrt(real'(rest)));
        for (int delta = -1; delta <= 2; delta++) begin
          int candidate;
          longint value;
          longint error;
          candidate = yi + delta;
          if (candidate < 0 || candidate > 248) continue;
          value = longint'(candidate) * candidate + longint'(yq) * yq;
          if (value < low || value >= high) continue;
          error = (value > target) ? value - target : target - value;
          if (best_error < 0 || error < best_error) begin
            best_error = error;
            best_i = candidate;
            best_q = yq;
          end
        end
      end
      if (best_error < 0) return 0;
      if (random_chance(50)) best_i = -best_i;
      if (random_chance(50)) best_q = -best_q;
      if (mode == MODE_ANY && random_chance(50)) begin
        int swap;
        swap = best_i;
        best_i = best_q;
        best_q = swap;
      end
      vector = quadrant_vector(phase, best_i, best_q);
      return 1;
    endfunction

    // Steer every beam of the tree that the plan reaches
    static function string plan_vectors(bsp_model model, int decision[BEAMS], int count[BEAMS], int mode[BEAMS],
                                        int phase[8], ref int beams[$], ref bit [95:0] vectors[$]);
      int pending[$];
      int pending_level[$];
      string problem;
      problem = "";
      beams.delete();
      vectors.delete();
      for (int r = 0; r < model.roots(); r++) begin
        pending.push_back(r);
        pending_level.push_back(0);
      end
      while (pending.size() > 0) begin
        int beam;
        int level;
        bit [95:0] vector;
        beam = pending.pop_front();
        level = pending_level.pop_front();
        if (!steer_vector(model, level, decision[beam], count[beam], mode[beam], phase, vector)) begin
          problem = $sformatf("no phasors give beam %0d decision %0d after %0d", beam, decision[beam], count[beam]);
          vector = 0;
        end
        beams.push_back(beam);
        vectors.push_back(vector);
        if (decision[beam] == DECISION_ACCEPT && level < model.deepest())
          for (int k = 0; k < 4; k++) begin
            pending.push_back(child_beam(model.roots(), beam, level, k));
            pending_level.push_back(level + 1);
          end
      end
      return problem;
    endfunction

    static function string check_plan(bsp_model model, int decision[BEAMS], int count[BEAMS]);
      foreach (model.expected[i]) begin
        hypothesis_t h;
        h = model.expected[i];
        if (h.decision != decision[h.beam] || h.snapshots != count[h.beam])
          return $sformatf("stimulus steers beam %0d to decision %0d after %0d, planned %0d after %0d",
                           h.beam, h.decision, h.snapshots, decision[h.beam], count[h.beam]);
      end
      return "";
    endfunction

  endclass

endpackage
