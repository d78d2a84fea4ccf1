// Survivor ranker scoreboard

module ranker_scoreboard #(
    parameter int SIZE = 16,
    parameter int SETTLE = 3,
    parameter int PATIENCE = 1
) (
    input logic              clk,
    input logic              reset,
    input logic              search_start,
    input logic              search_busy,
    input logic [1:0]        arrival_valid,
    input logic signed [31:0] arrival_score0,
    input logic signed [31:0] arrival_score1,
    input logic [8:0]        arrival_child0,
    input logic [8:0]        arrival_child1,
    input logic [1:0]        arrival_level0,
    input logic [1:0]        arrival_level1,
    input logic [7:0]        arrival_lane0,
    input logic [7:0]        arrival_lane1,
    input logic              release_take,
    input logic [8:0]        release_child,
    input logic [1:0]        release_level,
    input logic              early_take,
    input logic [8:0]        early_child,
    input logic [1:0]        early_level,
    input logic              root_take,
    input logic [2:0]        roots,
    input logic              expander_busy,
    input logic [1:0]        region_pop,
    input logic [1:0]        region_pop_level0,
    input logic [1:0]        region_pop_level1,
    input logic [8:0]        region_pop_beam0,
    input logic [8:0]        region_pop_beam1,
    input logic [3:0]        region_open,
    input logic [31:0]       early_count,
    input logic [1:0]        queue_select_n
);

  typedef struct {
    int score;
    int child;
    int level;
    longint arrival;
    longint order;
  } survivor_t;

  typedef struct {
    survivor_t survivor;
    longint decided;
  } victim_t;

  typedef struct {
    int first;
    int count;
  } entry_t;

  // Model state
  survivor_t held[$];
  survivor_t arriving[$];
  victim_t victims[$];
  int occupancy[4];
  entry_t entries[4][$];
  bit open_before[4];
  longint edge_index = 0;
  longint arrival_order = 0;
  bit started = 0;
  bit busy_before = 0;
  bit reset_before = 0;
  int idle_edges = 0;

  // Results
  int releases = 0;
  int early_expansions = 0;
  int search_early = 0;
  int searches = 0;
  int errors = 0;
  int most_held = 0;
  int most_waiting = 0;
  int most_waiting_mixed = 0;
  int reset_edges = 0;
  int region_most[4];
  int entries_most[4];

  function automatic string describe(survivor_t s);
    return $sformatf("child %0d (level %0d, score %0d, arrival %0d)", s.child, s.level, s.score, s.order);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ranker: FAIL at edge %0d: %s", edge_index, message);
      $error("ranker scoreboard");
    end
  endfunction

  // Order of release: deeper level, then higher score, then earlier arrival
  function automatic bit ahead(survivor_t a, survivor_t b);
    if (a.level != b.level) return a.level > b.level;
    if (a.score != b.score) return a.score > b.score;
    return a.order < b.order;
  endfunction

  function automatic void clear();
    held.delete();
    arriving.delete();
    victims.delete();
    for (int l = 0; l < 4; l++) begin
      occupancy[l] = 0;
      entries[l].delete();
      open_before[l] = 1;
    end
    idle_edges = 0;
    busy_before = 0;
  endfunction

  // Place a survivor that reaches the ranker, expanding one at once when all places are taken
  function automatic void admit(survivor_t newcomer);
    int worst;
    if (held.size() < SIZE) begin
      held.push_back(newcomer);
      if (held.size() > most_held) most_held = held.size();
      return;
    end
    worst = 0;
    foreach (held[i])
      if (held[i].score < held[worst].score || (held[i].score == held[worst].score && held[i].order > held[worst].order)) worst = i;
    if (newcomer.score <= held[worst].score) victims.push_back('{newcomer, edge_index});
    else begin
      victims.push_back('{held[worst], edge_index});
      held.delete(worst);
      held.push_back(newcomer);
    end
    early_expansions++;
    search_early++;
    note_waiting();
  endfunction

  // Keep the deepest early-expansion queue, and the deepest that held two child levels
  function automatic void note_waiting();
    bit mixed;
    mixed = 0;
    foreach (victims[i])
      if (victims[i].survivor.level != victims[0].survivor.level) mixed = 1;
    if (victims.size() > most_waiting) most_waiting = victims.size();
    if (mixed && victims.size() > most_waiting_mixed) most_waiting_mixed = victims.size();
  endfunction

  // Check an early expansion against the victims in the order they met a full ranker
  // The two victims of one edge may leave in either order, since both met it at once.
  function automatic void check_early();
    int pick;
    pick = -1;
    if (victims.size() > 0 && victims[0].survivor.child == early_child) pick = 0;
    else if (victims.size() > 1 && victims[1].decided == victims[0].decided && victims[1].survivor.child == early_child) pick = 1;
    if (pick < 0) begin
      if (victims.size() == 0) fail($sformatf("early expansion of child %0d, but no survivor met a full ranker", early_child));
      else begin
        fail($sformatf("early expansion of child %0d, expected %s", early_child, describe(victims[0].survivor)));

        // Follow the design from here on, keeping the expected victim in its place
        foreach (held[i])
          if (held[i].child == early_child) begin
            held.delete(i);
            held.push_back(victims[0].survivor);
            victims.delete(0);
            break;
          end
      end
      return;
    end
    if (victims[pick].decided >= edge_index) fail($sformatf("early expansion of child %0d at the edge it met a full ranker", early_child));
    if (int'(early_level) != victims[pick].survivor.level)
      fail($sformatf("early expansion of child %0d at level %0d, expected %0d", early_child, early_level, victims[pick].survivor.level));
    victims.delete(pick);
  endfunction

  // Check a release against the best survivor that had settled in the ranker
  function automatic void check_release(bit open_now[4]);
    int index;
    bit from_arrivals;
    survivor_t taken;
    index = -1;
    from_arrivals = 0;
    foreach (held[i])
      if (held[i].child == release_child) index = i;
    if (index < 0)
      foreach (arriving[i])
        if (arriving[i].child == release_child) begin
          index = i;
          from_arrivals = 1;
        end
    if (index < 0) begin
      fail($sformatf("release of child %0d, which the ranker does not hold", release_child));
      return;
    end
    taken = from_arrivals ? arriving[index] : held[index];
    if (int'(release_level) != taken.level) fail($sformatf("release of %s at level %0d", describe(taken), release_level));
    if (occupancy[taken.level] >= 4) fail($sformatf("release of %s into region %0d holding %0d", describe(taken), taken.level, occupancy[taken.level]));
    foreach (victims[i])
      if (victims[i].decided < edge_index) begin
        fail($sformatf("release of %s while %s waits for early expansion", describe(taken), describe(victims[i].survivor)));
        break;
      end
    foreach (held[i])
      if (held[i].child != taken.child && held[i].arrival <= edge_index - SETTLE && open_before[held[i].level] && open_now[held[i].level] && ahead(held[i], taken)) begin
        fail($sformatf("release of %s, but %s is ahead of it", describe(taken), describe(held[i])));
        break;
      end
    if (from_arrivals) arriving.delete(index);
    else held.delete(index);
    releases++;
  endfunction

  // Watch the expander stay free while a survivor could go
  function automatic void check_progress(bit open_now[4]);
    bit work;
    work = 0;
    foreach (victims[i])
      if (victims[i].decided < edge_index) work = 1;
    foreach (held[i])
      if (held[i].arrival <= edge_index - SETTLE && open_before[held[i].level] && open_now[held[i].level]) work = 1;
    if (work && !expander_busy && !release_take && !early_take) idle_edges++;
    else idle_edges = 0;
    if (idle_edges > PATIENCE) begin
      fail($sformatf("expander free for %0d edges while the ranker holds a survivor that could go", idle_edges));
      idle_edges = 0;
    end
  endfunction

  // Queue a whole family as one entry
  function automatic void queue_family(int level, int first, int count);
    entries[level].push_back('{first, count});
    occupancy[level] += count;
  endfunction

  // Take the next hypothesis of the region's oldest entry, which must be the deepest waiting
  function automatic void dispatch_from(int level, int beam);
    for (int l = level + 1; l < 4; l++)
      if (entries[l].size() != 0) begin
        fail($sformatf("dispatch of beam %0d from region %0d while region %0d holds %0d", beam, level, l, occupancy[l]));
        break;
      end
    if (entries[level].size() == 0) begin
      fail($sformatf("dispatch of beam %0d from empty region %0d", beam, level));
      return;
    end
    if (beam != entries[level][0].first)
      fail($sformatf("dispatch of beam %0d from region %0d, expected %0d", beam, level, entries[level][0].first));
    entries[level][0].first++;
    entries[level][0].count--;
    occupancy[level]--;
    if (entries[level][0].count == 0) void'(entries[level].pop_front());
  endfunction

  initial begin
    for (int l = 0; l < 4; l++) begin
      region_most[l] = 0;
      entries_most[l] = 0;
    end
    clear();
  end

  always @(posedge clk) begin
    bit open_now[4];
    edge_index++;

    // Check that a reset keeps both queue macros deselected
    if (reset_before) begin
      reset_edges++;
      if (queue_select_n !== 2'b11) fail($sformatf("queue macro chip selects %b in reset", queue_select_n));
    end
    reset_before = (reset === 1'b1);

    if (reset !== 1'b0) begin
      started = (reset === 1'b1);
      clear();
    end
    else if (started) begin

      // Compare the region states with the occupancy
      for (int l = 0; l < 4; l++) begin
        open_now[l] = occupancy[l] < 4;
        if (region_open[l] !== open_now[l])
          fail($sformatf("region %0d open is %b, but it holds %0d", l, region_open[l], occupancy[l]));
      end

      // Take the expansions of this edge
      if (early_take === 1'b1) check_early();
      if (release_take === 1'b1) check_release(open_now);
      check_progress(open_now);

      // Let the last edge's arrivals reach the ranker, the lower lane first
      while (arriving.size() > 0) admit(arriving.pop_front());

      // Note this edge's arrivals
      if (arrival_valid[0] === 1'b1 && arrival_valid[1] === 1'b1 && arrival_lane1 < arrival_lane0) begin
        arriving.push_back('{int'(arrival_score1), int'(arrival_child1), int'(arrival_level1), edge_index, arrival_order});
        arriving.push_back('{int'(arrival_score0), int'(arrival_child0), int'(arrival_level0), edge_index, arrival_order + 1});
        arrival_order += 2;
      end
      else begin
        if (arrival_valid[0] === 1'b1) begin
          arriving.push_back('{int'(arrival_score0), int'(arrival_child0), int'(arrival_level0), edge_index, arrival_order});
          arrival_order++;
        end
        if (arrival_valid[1] === 1'b1) begin
          arriving.push_back('{int'(arrival_score1), int'(arrival_child1), int'(arrival_level1), edge_index, arrival_order});
          arrival_order++;
        end
      end

      // Count each family whole from the edge at which the expander takes it
      if (root_take === 1'b1) queue_family(0, 0, int'(roots));
      if (early_take === 1'b1) queue_family(int'(early_level), int'(early_child), 4);
      if (release_take === 1'b1) queue_family(int'(release_level), int'(release_child), 4);

      // Count every dispatch, a bypassed child included, the second of an edge after the first
      if (region_pop[0] === 1'b1) dispatch_from(int'(region_pop_level0), int'(region_pop_beam0));
      if (region_pop[1] === 1'b1) dispatch_from(int'(region_pop_level1), int'(region_pop_beam1));
      for (int l = 0; l < 4; l++) begin
        if (occupancy[l] > region_most[l]) region_most[l] = occupancy[l];
        if (entries[l].size() > entries_most[l]) entries_most[l] = entries[l].size();
        open_before[l] = open_now[l];
      end

      // Compare EARLY_COUNT when a search ends
      if (search_start === 1'b1) search_early = 0;
      if (busy_before && search_busy === 1'b0) begin
        searches++;
        if (early_count !== 32'(search_early)) fail($sformatf("EARLY_COUNT %0d at the end of the search, expected %0d", early_count, search_early));
        if (held.size() != 0 || arriving.size() != 0 || victims.size() != 0)
          fail($sformatf("search ended with %0d survivors left", held.size() + arriving.size() + victims.size()));
      end
      busy_before = (search_busy === 1'b1);
    end
  end

  final begin
    if (errors == 0)
      $display("ranker: %0d releases and %0d early expansions as predicted, EARLY_COUNT exact in %0d searches, at most %0d held, at most %0d waiting for early expansion, %0d of two levels, regions held at most %0d %0d %0d %0d hypotheses in %0d %0d %0d %0d entries, queue macros deselected at %0d edges in reset",
               releases, early_expansions, searches, most_held, most_waiting, most_waiting_mixed, region_most[0], region_most[1], region_most[2], region_most[3],
               entries_most[0], entries_most[1], entries_most[2], entries_most[3], reset_edges);
    else $display("ranker: FAIL, %0d errors", errors);
  end

endmodule

// Watch the ranker inside every scheduler
bind scheduler ranker_scoreboard u_ranker_scoreboard (
    .clk                (clk),
    .reset              (reset),
    .search_start       (search_start),
    .search_busy        (busy),
    .arrival_valid      (survivor),
    .arrival_score0     (decision_statistic[0]),
    .arrival_score1     (decision_statistic[1]),
    .arrival_child0     (first_child[0]),
    .arrival_child1     (first_child[1]),
    .arrival_level0     (child_level[0]),
    .arrival_level1     (child_level[1]),
    .arrival_lane0      (8'(decision_lane[0])),
    .arrival_lane1      (8'(decision_lane[1])),
    .release_take       (take_offer),
    .release_child      (offer_child),
    .release_level      (offer_level),
    .early_take         (take_early),
    .early_child        (early_child),
    .early_level        (early_level),
    .root_take          (take_root),
    .roots              (roots),
    .expander_busy      (start_pending || emit_valid),
    .region_pop         (go),
    .region_pop_level0  (offer_region[0]),
    .region_pop_level1  (offer_region[1]),
    .region_pop_beam0   (offer_beam[0]),
    .region_pop_beam1   (offer_beam[1]),
    .region_open        (region_open),
    .early_count        (early_count),
    .queue_select_n     (queue_select_n)
);
