package acn_model_pkg;

  localparam int BANKS = 4;
  localparam int SETS = 128;
  localparam int WAYS = 4;
  localparam int COUNT_MAX = 4095;
  localparam int QUEUE_DEPTH = 260;

  // AXI4-Lite responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // Register map
  localparam logic [11:0] ADDR_CONTROL = 12'h000;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ACCEPTED0 = 12'h100;
  localparam logic [11:0] ADDR_MALFORMED = 12'h110;
  localparam logic [11:0] ADDR_MERGES = 12'h114;
  localparam logic [11:0] ADDR_UPDATES = 12'h118;
  localparam logic [11:0] ADDR_HITS = 12'h11C;
  localparam logic [11:0] ADDR_MISSES = 12'h120;
  localparam logic [11:0] ADDR_EVICTIONS = 12'h124;
  localparam logic [11:0] ADDR_RECORDS = 12'h128;
  localparam int COUNTERS = 11;

  typedef struct packed {
    logic [22:0] tag;
    logic valid;
    logic [1:0] rank;
    logic [11:0] count;
    logic [15:0] bitmap;
    logic [3:0] source;
  } way_t;

  typedef way_t [WAYS-1:0] set_t;

  typedef struct packed {
    logic [31:0] region;
    logic [15:0] bitmap;
    logic [11:0] count;
    logic [3:0] source;
  } record_t;

  typedef struct packed {
    logic post;
    logic hit;
    logic evict;
    record_t record;
  } outcome_t;

  // FORMATS
  function automatic logic [8:0] region_hash(logic [31:0] region);
    return region[8:0] ^ region[17:9] ^ region[26:18] ^ {4'b0, region[31:27]};
  endfunction

  function automatic logic [1:0] region_bank(logic [31:0] region);
    logic [8:0] h;
    h = region_hash(region);
    return h[1:0];
  endfunction

  function automatic logic [6:0] region_set(logic [31:0] region);
    logic [8:0] h;
    h = region_hash(region);
    return h[8:2];
  endfunction

  function automatic logic [22:0] region_tag(logic [31:0] region);
    return region[31:9];
  endfunction

  // Low bits chosen so that the hash lands on the given bank and set
  function automatic logic [31:0] make_region(logic [1:0] bank, logic [6:0] set, logic [22:0] tag);
    logic [31:0] region;
    region = {tag, 9'b0};
    region[8:0] = {set, bank} ^ region[17:9] ^ region[26:18] ^ {4'b0, region[31:27]};
    return region;
  endfunction

  function automatic logic [63:0] make_request(logic [31:0] region, logic [3:0] granule, logic [3:0] source,
                                               logic [23:0] reserved = 24'b0);
    return {reserved, source, granule, region};
  endfunction

  function automatic record_t unpack_record(logic [63:0] word);
    record_t record;
    record.region = word[31:0];
    record.bitmap = word[47:32];
    record.count = word[59:48];
    record.source = word[63:60];
    return record;
  endfunction

  function automatic logic [11:0] saturate(int unsigned value);
    return (value > COUNT_MAX) ? 12'(COUNT_MAX) : 12'(value);
  endfunction

  function automatic int unsigned effective_threshold(logic [11:0] threshold);
    return (threshold == 0) ? 1 : int'(threshold);
  endfunction

  function automatic string record_text(record_t record);
    return $sformatf("region %08h bitmap %04h count %0d source %0d", record.region, record.bitmap, record.count,
                     record.source);
  endfunction

  // COUNTER CACHE
  class acn_cache_model;
    set_t sets[BANKS][SETS];
    longint unsigned updates;
    longint unsigned hits;
    longint unsigned misses;
    longint unsigned evictions;
    longint unsigned records;

    function new();
      walk();
    endfunction

    function void walk();
      foreach (sets[bank, set]) begin
        for (int way = 0; way < WAYS; way++) begin
          sets[bank][set][way] = '0;
          sets[bank][set][way].rank = 2'(way);
        end
      end
    endfunction

    function void clear_statistics();
      updates = 0;
      hits = 0;
      misses = 0;
      evictions = 0;
      records = 0;
    endfunction

    static function bit ranks_are_permutation(set_t ways);
      logic [3:0] seen;
      seen = '0;
      for (int way = 0; way < WAYS; way++) seen[ways[way].rank] = 1'b1;
      return seen == 4'hF;
    endfunction

    // One update on one set, without side effects
    static function set_t evaluate(set_t ways, logic [1:0] bank, logic [6:0] set, logic [22:0] tag,
                                   logic [11:0] count, logic [15:0] bitmap, logic [3:0] source,
                                   logic [11:0] threshold, output outcome_t outcome);
      set_t next;
      int hit_way;
      int victim;
      int unsigned limit;
      int unsigned sum;
      logic [1:0] old_rank;

      next = ways;
      outcome = '0;
      outcome.record.region = make_region(bank, set, tag);
      limit = effective_threshold(threshold);
      hit_way = -1;
      for (int way = 0; way < WAYS; way++)
        if (ways[way].valid && ways[way].tag == tag) hit_way = way;

      // Hit
      if (hit_way >= 0) begin
        outcome.hit = 1'b1;
        sum = int'(ways[hit_way].count) + int'(count);
        if (sum >= limit) begin
          outcome.post = 1'b1;
          outcome.record.bitmap = ways[hit_way].bitmap | bitmap;
          outcome.record.count = saturate(sum);
          outcome.record.source = source;
          next[hit_way].valid = 1'b0;
          next[hit_way].tag = '0;
          next[hit_way].count = '0;
          next[hit_way].bitmap = '0;
          next[hit_way].source = '0;
        end else begin
          old_rank = ways[hit_way].rank;
          for (int way = 0; way < WAYS; way++)
            if (ways[way].rank < old_rank) next[way].rank = ways[way].rank + 2'd1;
          next[hit_way].rank = 2'd0;
          next[hit_way].count = saturate(sum);
          next[hit_way].bitmap = ways[hit_way].bitmap | bitmap;
          next[hit_way].source = source;
        end
        return next;
      end

      // Miss that crosses on arrival
      if (int'(count) >= limit) begin
        outcome.post = 1'b1;
        outcome.record.bitmap = bitmap;
        outcome.record.count = count;
        outcome.record.source = source;
        return next;
      end

      // Miss with allocation
      victim = -1;
      for (int way = WAYS - 1; way >= 0; way--)
        if (!ways[way].valid) victim = way;
      if (victim < 0)
        for (int way = 0; way < WAYS; way++)
          if (ways[way].rank == 2'd3) victim = way;
      if (victim < 0) return next;
      outcome.evict = ways[victim].valid;
      old_rank = ways[victim].rank;
      for (int way = 0; way < WAYS; way++)
        if (ways[way].rank < old_rank) next[way].rank = ways[way].rank + 2'd1;
      next[victim].tag = tag;
      next[victim].valid = 1'b1;
      next[victim].rank = 2'd0;
      next[victim].count = count;
      next[victim].bitmap = bitmap;
      next[victim].source = source;
      return next;
    endfunction

    // Apply one update and keep the statistics
    function outcome_t update(logic [31:0] region, logic [11:0] count, logic [15:0] bitmap, logic [3:0] source,
                              logic [11:0] threshold);
      outcome_t outcome;
      logic [1:0] bank;
      logic [6:0] set;
      bank = region_bank(region);
      set = region_set(region);
      sets[bank][set] = evaluate(sets[bank][set], bank, set, region_tag(region), count, bitmap, source,
                                 threshold, outcome);
      model_ranks: assert (ranks_are_permutation(sets[bank][set]))
        else $error("model ranks of bank %0d set %0d are not a permutation", bank, set);
      updates++;
      if (outcome.hit) hits++;
      else misses++;
      if (outcome.evict) evictions++;
      if (outcome.post) records++;
      return outcome;
    endfunction

    // Whether two thresholds give one result for this update
    function bit threshold_neutral(logic [31:0] region, logic [11:0] count, logic [15:0] bitmap,
                                   logic [3:0] source, logic [11:0] threshold_a, logic [11:0] threshold_b);
      outcome_t outcome_a;
      outcome_t outcome_b;
      set_t next_a;
      set_t next_b;
      logic [1:0] bank;
      logic [6:0] set;
      bank = region_bank(region);
      set = region_set(region);
      next_a = evaluate(sets[bank][set], bank, set, region_tag(region), count, bitmap, source, threshold_a,
                        outcome_a);
      next_b = evaluate(sets[bank][set], bank, set, region_tag(region), count, bitmap, source, threshold_b,
                        outcome_b);
      return next_a == next_b && outcome_a == outcome_b;
    endfunction

  endclass

  // CONFIGURATION REGISTERS
  class acn_register_model;
    static function bit is_counter(logic [11:0] address);
      return address >= ADDR_ACCEPTED0 && address <= ADDR_RECORDS && address[1:0] == 2'b00;
    endfunction

    static function bit is_mapped(logic [11:0] address);
      logic [11:0] word;
      word = {address[11:2], 2'b00};
      return word == ADDR_CONTROL || word == ADDR_THRESHOLD || word == ADDR_STATUS || is_counter(word);
    endfunction

    static function logic [1:0] response(logic [11:0] address, bit write);
      if (address[1:0] != 2'b00) return RESP_SLVERR;
      if (!is_mapped(address)) return RESP_DECERR;
      if (write && address != ADDR_CONTROL && address != ADDR_THRESHOLD) return RESP_SLVERR;
      return RESP_OKAY;
    endfunction

    static function int counter_index(logic [11:0] address);
      return (int'(address) - int'(ADDR_ACCEPTED0)) / 4;
    endfunction
  endclass

endpackage
