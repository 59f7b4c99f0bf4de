// Moissac-MGT reference model
package mgt_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Sizes
  localparam int LINKS = 128;
  localparam int DEVICES = 256;
  localparam int GROUPS = 2048;
  localparam int MEMBERS = 7;

  // Follow the resolver count chosen after the first synthesis
  localparam int RESOLVERS = mgt_pkg::RESOLVERS;

  // Latency
  localparam int ONE_PASS_LATENCY = 10;
  localparam int TWO_PASS_LATENCY = 11;
  localparam int ONE_PASS_LIMIT = 13;
  localparam int TWO_PASS_LIMIT = 14;

  // Write windows, in edges before the packet's last beat
  localparam int LOOKUP_OLD_LEAD = 10;
  localparam int FILL_OLD_LEAD = 1;

  // Sampling
  localparam int LEVEL_DELAY = 3;
  localparam int LAST_SAMPLE_OFFSET = 5;
  localparam real LINK_PERIOD_NS = 6.4;

  // Configuration opcodes
  localparam logic [3:0] OP_GROUP_WRITE = 4'd1;
  localparam logic [3:0] OP_GROUP_READ = 4'd2;
  localparam logic [3:0] OP_THRESHOLD_WRITE = 4'd3;
  localparam logic [3:0] OP_THRESHOLD_READ = 4'd4;
  localparam logic [3:0] OP_ROW_WRITE = 4'd5;
  localparam logic [3:0] OP_ROW_READ = 4'd6;

  // Reset thresholds
  localparam logic [23:0] THRESHOLDS_RESET = 24'hC0_80_40;

  // Rows a lookup can see for one device, at most
  localparam int ROW_CHOICES = 16;

  // Ring depths
  localparam int EDGE_RING = 1024;
  localparam int LEVEL_RING = 64;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam longint WRITE_KEEP_EDGES = 3000;
  localparam real LIVE_KEEP_NS = 3000.0;

  typedef logic [LINKS-1:0] links_t;

  typedef logic [127:0] values_t [$];

  typedef enum int {KEY_GROUP, KEY_ROW, KEY_THRESHOLDS} key_kind_t;

  typedef enum int {DECODE_DROP, DECODE_IDLE, DECODE_BODY} decode_state_t;

  typedef enum int {
    MALFORMED_OPCODE,
    MALFORMED_FIRST_IN_BODY,
    MALFORMED_EARLY_LAST,
    MALFORMED_MISSING_LAST,
    MALFORMED_KINDS
  } malformed_t;

  // A write's window: first is the edge of the packet's last beat, last the edge of the reply's
  // last beat
  typedef struct {
    key_kind_t kind;
    int key;
    logic [127:0] old_value;
    logic [127:0] new_value;
    longint first;
    longint last;
  } write_t;

  typedef struct {
    logic [63:0] data;
    bit first;
    bit last;
  } beat_t;

  // Per-link level sets: bit i of has[l] is set when link i can be at level l
  typedef struct {
    links_t has [4];
  } levels_t;

  // Live links: must are up in every reading, may in at least one
  typedef struct {
    links_t must;
    links_t may;
  } live_t;

  // Outcome of one member device in one pass
  typedef struct {
    links_t picks;
    bit no_route_possible;
  } device_outcome_t;

  class mgt_model;

    // Tables
    logic [63:0] records [GROUPS];
    links_t rows [DEVICES];
    logic [23:0] thresholds;

    // Write windows
    write_t writes [$];
    int open_write;

    // Levels per edge
    levels_t levels_now;
    levels_t level_ring [LEVEL_RING];

    // Live mask history
    real live_bound_ns;
    real release_bound_ns;
    realtime release_at;
    links_t live_base;
    realtime live_times [$];
    links_t live_values [$];
    realtime edge_times [EDGE_RING];

    // Configuration decoder
    decode_state_t decode_state;
    logic [63:0] packet [$];
    int packet_beats;
    beat_t replies [$];
    bit awaiting_reply;
    longint reply_first_edge;
    logic [3:0] reply_opcode;

    // Coverage
    int size_seen [8];
    int duplicate_seen;
    int wrap_seen;
    int no_route_member_seen;
    int level_split_seen;
    int live_uncertain_seen;
    int either_record_seen;
    int either_row_seen;
    int either_threshold_seen;
    int malformed_seen [MALFORMED_KINDS];
    int packets_done [16];
    int stray_beats;

    function new(real core_period_ns);
      live_bound_ns = 2.0 * LINK_PERIOD_NS + 8.0 * core_period_ns;
      release_bound_ns = 3.0 * LINK_PERIOD_NS + 8.0 * core_period_ns;
      release_at = -1.0e9;
      live_base = '0;
      foreach (edge_times[i]) edge_times[i] = 0.0;
      foreach (size_seen[i]) size_seen[i] = 0;
      foreach (malformed_seen[i]) malformed_seen[i] = 0;
      foreach (packets_done[i]) packets_done[i] = 0;
      duplicate_seen = 0;
      wrap_seen = 0;
      no_route_member_seen = 0;
      level_split_seen = 0;
      live_uncertain_seen = 0;
      either_record_seen = 0;
      either_row_seen = 0;
      either_threshold_seen = 0;
      stray_beats = 0;
      reset_core();
    endfunction

    // Return every table, level and the decoder to reset values
    function void reset_core();
      foreach (records[i]) records[i] = '0;
      foreach (rows[i]) rows[i] = '0;
      thresholds = THRESHOLDS_RESET;
      writes.delete();
      open_write = -1;
      for (int l = 0; l < 4; l++) levels_now.has[l] = (l == 0) ? '1 : '0;
      foreach (level_ring[i]) level_ring[i] = levels_now;
      decode_state = DECODE_DROP;
      packet.delete();
      replies.delete();
      awaiting_reply = 0;
    endfunction

    // ------------------------------------------------------------------
    // Edges, fill updates and link events

    function void note_edge_time(longint edge_number, realtime at);
      edge_times[int'(edge_number % EDGE_RING)] = at;
    endfunction

    function realtime edge_time(longint edge_number);
      return edge_times[int'(edge_number % EDGE_RING)];
    endfunction

    // Close an edge: the levels after every update transferred up to it
    function void close_edge(longint edge_number);
      level_ring[int'(edge_number % LEVEL_RING)] = levels_now;
      prune_writes(edge_number);
    endfunction

    static function int level_of(logic [7:0] fill, logic [23:0] limits);
      int level = 0;
      for (int t = 0; t < 3; t++) begin
        if (fill >= limits[8*t +: 8]) level++;
      end
      return level;
    endfunction

    // Apply a fill update transferred at an edge
    function void fill(longint edge_number, int index, logic [127:0] levels);
      values_t limits = contents_at(KEY_THRESHOLDS, 0, edge_number, FILL_OLD_LEAD, {104'b0, thresholds});
      if (limits.size() > 1) either_threshold_seen++;
      for (int j = 0; j < 16; j++) begin
        int link = 16 * index + j;
        for (int l = 0; l < 4; l++) levels_now.has[l][link] = 1'b0;
        foreach (limits[k]) levels_now.has[level_of(levels[8*j +: 8], limits[k][23:0])][link] = 1'b1;
      end
    endfunction

    // Levels used by a pass sampled at an edge
    function levels_t levels_sampled(longint sample_edge);
      return level_ring[int'((sample_edge - LEVEL_DELAY) % LEVEL_RING)];
    endfunction

    // Record a change of the live input (link_up gated by link_rst_n)
    // Note a rise of link_rst_n, whose effect has the longer bound
    function void link_reset_released(realtime at);
      release_at = at;
    endfunction

    function void live_change(realtime at, links_t value);
      live_times.push_back(at);
      live_values.push_back(value);
      while (live_times.size() > 1 && live_times[1] < at - LIVE_KEEP_NS) begin
        live_base = live_values[0];
        void'(live_times.pop_front());
        void'(live_values.pop_front());
      end
    endfunction

    // Live links as read by a pass sampled at an edge
    function live_t live_sampled(longint sample_edge);
      live_t result;
      realtime sample_at = edge_time(sample_edge);
      realtime settled_at = sample_at - live_bound_ns;
      links_t settled = live_base;
      links_t up;
      links_t down;
      int i = 0;

      // Hold every change from a link reset release open for the release bound
      if (sample_at - release_at < release_bound_ns && settled_at >= release_at) settled_at = release_at - 0.001;

      while (i < live_times.size() && live_times[i] <= settled_at) begin
        settled = live_values[i];
        i++;
      end
      up = settled;
      down = ~settled;
      while (i < live_times.size() && live_times[i] <= sample_at) begin
        up |= live_values[i];
        down |= ~live_values[i];
        i++;
      end
      result.must = up & ~down;
      result.may = up;
      return result;
    endfunction

    // ------------------------------------------------------------------
    // Write windows

    function void prune_writes(longint edge_number);
      while (writes.size() > 0 && writes[0].last < edge_number - WRITE_KEEP_EDGES) begin
        void'(writes.pop_front());
        if (open_write >= 0) open_write--;
      end
    endfunction

    function void log_write(key_kind_t kind, int key, logic [127:0] old_value,
                            logic [127:0] new_value, longint first);
      write_t entry;
      entry.kind = kind;
      entry.key = key;
      entry.old_value = old_value;
      entry.new_value = new_value;
      entry.first = first;
      entry.last = NEVER;
      writes.push_back(entry);
      open_write = writes.size() - 1;
    endfunction

    // Every value an access at an edge can see. Each write whose window holds the edge may or may
    // not be seen, and an access at least old_lead edges before a packet's last beat sees the old value.
    function values_t contents_at(key_kind_t kind, int key, longint at, int old_lead, logic [127:0] current);
      values_t values;
      logic [127:0] value = current;
      for (int i = writes.size() - 1; i >= 0; i--) begin
        if (writes[i].kind != kind || writes[i].key != key) continue;
        if (at <= writes[i].first - old_lead) begin
          value = writes[i].old_value;
          continue;
        end
        if (writes[i].last < at) break;
        values.push_back(writes[i].new_value);
        value = writes[i].old_value;
      end
      values.push_back(value);
      return values;
    endfunction

    // ------------------------------------------------------------------
    // Resolution

    static function int lowest_set(links_t value);
      for (int i = 0; i < LINKS; i++) begin
        if (value[i]) return i;
      end
      return -1;
    endfunction

    static function links_t rotate_down(links_t value, int amount);
      return (value >> amount) | (value << (LINKS - amount));
    endfunction

    static function links_t rotate_up(links_t value, int amount);
      return (value << amount) | (value >> (LINKS - amount));
    endfunction

    // Every link that one member can pick, given what may be live and at which level
    static function device_outcome_t resolve_device(links_t row, int hash, live_t live, levels_t levels);
      device_outcome_t outcome;
      links_t at_or_above [5];
      outcome.picks = '0;
      outcome.no_route_possible = (row & live.must) == '0;
      at_or_above[4] = '0;
      for (int l = 3; l >= 0; l--) at_or_above[l] = at_or_above[l + 1] | levels.has[l];
      for (int l = 0; l < 4; l++) begin
        links_t blockers;
        links_t candidates;
        links_t rotated_blockers;
        int first_blocker;
        if ((row & live.must & ~at_or_above[l]) != '0) continue;
        candidates = row & live.may & levels.has[l];
        if (candidates == '0) continue;
        blockers = row & live.must & ~at_or_above[l + 1];
        rotated_blockers = rotate_down(blockers, hash);
        first_blocker = lowest_set(rotated_blockers);
        if (first_blocker < 0) begin
          outcome.picks |= candidates;
        end else begin
          links_t reach = (first_blocker == LINKS - 1) ? '1 : ((links_t'(1) << (first_blocker + 1)) - 1);
          outcome.picks |= rotate_up(rotate_down(candidates, hash) & reach, hash);
        end
      end
      return outcome;
    endfunction

    static function int passes_of(int count);
      return (count <= RESOLVERS) ? 1 : 2;
    endfunction

    // Whether some choice of one pick (or none) per class gives the seen mask and flag
    static function bit choices_match(links_t options [], bit none_allowed [], links_t seen, bit seen_no_route);
      int classes = options.size();
      int seen_bits [$];
      int choices [MEMBERS][MEMBERS + 1];
      int choice_count [MEMBERS];
      int position [MEMBERS];
      links_t reachable = '0;
      for (int i = 0; i < LINKS; i++) begin
        if (seen[i]) seen_bits.push_back(i);
      end
      if (seen_bits.size() > classes) return 0;

      // List each class's choices: a seen link it can pick, or none (-1)
      for (int c = 0; c < classes; c++) begin
        choice_count[c] = 0;
        position[c] = 0;
        foreach (seen_bits[b]) begin
          if (options[c][seen_bits[b]]) begin
            choices[c][choice_count[c]] = seen_bits[b];
            choice_count[c]++;
          end
        end
        if (none_allowed[c]) begin
          choices[c][choice_count[c]] = -1;
          choice_count[c]++;
        end
        if (choice_count[c] == 0) return 0;
        reachable |= options[c] & seen;
      end
      if (reachable != seen) return 0;

      // Try every combination
      forever begin
        links_t covered = '0;
        bit any_none = 0;
        int c;
        for (c = 0; c < classes; c++) begin
          int pick = choices[c][position[c]];
          if (pick < 0) any_none = 1;
          else covered[pick] = 1'b1;
        end
        if (covered == seen && any_none == seen_no_route) return 1;
        c = 0;
        while (c < classes) begin
          position[c]++;
          if (position[c] < choice_count[c]) break;
          position[c] = 0;
          c++;
        end
        if (c == classes) return 0;
      end
    endfunction

    // Check one result; explanation is set when it fails
    function bit check_lookup(int group, int hash, longint accepted, longint result_edge,
                              links_t seen_links, bit seen_no_route,
                              output string explanation, output int passes_max,
                              output bit record_certain);
      values_t record_options;
      live_t live [2];
      levels_t levels [2];
      links_t expected_union = '0;
      bit expected_no_route = 0;
      int pick_hash = hash & 'h7f;
      string detail = "";

      record_options = contents_at(KEY_GROUP, group, accepted, LOOKUP_OLD_LEAD, {64'b0, records[group]});
      if (record_options.size() > 1) either_record_seen++;
      record_certain = record_options.size() == 1;
      passes_max = 1;
      explanation = "";

      foreach (record_options[r]) begin
        logic [63:0] record = record_options[r][63:0];
        int count = record[58:56];
        int passes = passes_of(count);
        int devices [$];
        links_t device_rows [MEMBERS][ROW_CHOICES];
        int device_row_count [MEMBERS];
        int choice [MEMBERS];
        int member_device [MEMBERS];
        if (passes > passes_max) passes_max = passes;
        for (int q = 0; q < passes; q++) begin
          longint sample_edge = result_edge - LAST_SAMPLE_OFFSET - (passes - 1 - q);
          live[q] = live_sampled(sample_edge);
          levels[q] = levels_sampled(sample_edge);
        end
        if (count == 0) begin
          if (seen_links == '0 && seen_no_route) begin
            note_success(record, pick_hash, live, levels);
            return 1;
          end
          expected_no_route = 1;
          continue;
        end

        // List the distinct devices and every row each can be seen with
        for (int i = 0; i < count; i++) begin
          int device = record[8*i +: 8];
          int found = -1;
          foreach (devices[d]) begin
            if (devices[d] == device) found = d;
          end
          if (found < 0) begin
            values_t values = contents_at(KEY_ROW, device, accepted, LOOKUP_OLD_LEAD, rows[device]);
            found = devices.size();
            devices.push_back(device);
            device_row_count[found] = 0;
            foreach (values[v]) begin
              if (v < ROW_CHOICES) device_rows[found][v] = values[v];
              if (v < ROW_CHOICES) device_row_count[found]++;
            end
            if (values.size() > 1) either_row_seen++;
          end
          member_device[i] = found;
        end

        // Try each choice of rows; both passes of a group see the same row of a device
        foreach (choice[d]) choice[d] = 0;
        forever begin
          links_t options [];
          bit none_allowed [];
          int class_device [$];
          int class_pass [$];
          int d;
          class_device.delete();
          class_pass.delete();
          for (int i = 0; i < count; i++) begin
            int q = i / RESOLVERS;
            int found = -1;
            foreach (class_device[c]) begin
              if (class_device[c] == member_device[i] && class_pass[c] == q) found = c;
            end
            if (found < 0) begin
              class_device.push_back(member_device[i]);
              class_pass.push_back(q);
            end
          end
          options = new[class_device.size()];
          none_allowed = new[class_device.size()];
          detail = "";
          foreach (class_device[c]) begin
            int q = class_pass[c];
            links_t row = device_rows[class_device[c]][choice[class_device[c]]];
            device_outcome_t outcome = resolve_device(row, pick_hash, live[q], levels[q]);
            options[c] = outcome.picks;
            none_allowed[c] = outcome.no_route_possible;
            expected_union |= outcome.picks;
            expected_no_route |= outcome.no_route_possible;
            detail = {detail, $sformatf("; device %0d pass %0d row %032h picks %032h none %0d, live %0d..%0d of the row",
                                        devices[class_device[c]], q, row, outcome.picks, outcome.no_route_possible,
                                        $countones(row & live[q].must), $countones(row & live[q].may))};
          end
          if (choices_match(options, none_allowed, seen_links, seen_no_route)) begin
            note_success(record, pick_hash, live, levels);
            return 1;
          end
          d = 0;
          while (d < devices.size()) begin
            choice[d]++;
            if (choice[d] < device_row_count[d]) break;
            choice[d] = 0;
            d++;
          end
          if (d == devices.size()) break;
        end
      end
      foreach (writes[i]) begin
        if (writes[i].kind == KEY_GROUP && writes[i].key == group)
          detail = {detail, $sformatf("; group written from edge %0d to %0d, %016h to %016h", writes[i].first,
                                      writes[i].last, writes[i].old_value[63:0], writes[i].new_value[63:0])};
      end
      foreach (writes[i]) begin
        if (writes[i].kind == KEY_ROW && writes[i].last >= accepted - 2 && writes[i].first <= result_edge)
          detail = {detail, $sformatf("; row of device %0d written from edge %0d to %0d", writes[i].key,
                                      writes[i].first, writes[i].last)};
      end
      if (record_options.size() > 1) detail = {"; either record", detail};
      $sformat(explanation, "expected links %032h no_route %0d, seen links %032h no_route %0d (record %016h, hash %02h%s)",
               expected_union, expected_no_route, seen_links, seen_no_route, record_options[0][63:0], pick_hash, detail);
      return 0;
    endfunction

    // Count what a passing result covered
    function void note_success(logic [63:0] record, int pick_hash, live_t live [2], levels_t levels [2]);
      int count = record[58:56];
      bit uncertain_live = 0;
      size_seen[count]++;
      for (int i = 0; i < count; i++) begin
        for (int k = i + 1; k < count; k++) begin
          if (record[8*i +: 8] == record[8*k +: 8]) begin
            duplicate_seen++;
            i = count;
            break;
          end
        end
      end
      for (int i = 0; i < count; i++) begin
        int q = i / RESOLVERS;
        links_t row = rows[record[8*i +: 8]];
        device_outcome_t outcome = resolve_device(row, pick_hash, live[q], levels[q]);
        int pick = lowest_set(outcome.picks);
        if ((outcome.picks & (outcome.picks - 1)) == '0 && pick >= 0 && pick < pick_hash) wrap_seen++;
        if (outcome.picks == '0) no_route_member_seen++;
        if (live[q].must != live[q].may) uncertain_live = 1;
        if (q == 1) begin
          device_outcome_t first_pass = resolve_device(row, pick_hash, live[0], levels[0]);
          if (first_pass.picks != outcome.picks && live[0].must == live[1].must) level_split_seen++;
        end
      end
      if (uncertain_live) live_uncertain_seen++;
    endfunction

    // ------------------------------------------------------------------
    // Configuration decoder

    static function int beats_of(logic [3:0] opcode);
      case (opcode)
        OP_GROUP_WRITE: return 2;
        OP_GROUP_READ: return 1;
        OP_THRESHOLD_WRITE: return 1;
        OP_THRESHOLD_READ: return 1;
        OP_ROW_WRITE: return 3;
        OP_ROW_READ: return 1;
        default: return 0;
      endcase
    endfunction

    function void malformed(malformed_t kind);
      malformed_seen[kind]++;
      decode_state = DECODE_DROP;
      packet.delete();
    endfunction

    // Take one transferred beat of cfg_in
    function void cfg_beat(longint edge_number, logic [63:0] data, bit first, bit last);
      if (first) begin
        if (decode_state == DECODE_BODY) malformed_seen[MALFORMED_FIRST_IN_BODY]++;
        start_packet(edge_number, data, last);
        return;
      end
      if (decode_state != DECODE_BODY) begin
        stray_beats++;
        return;
      end
      packet.push_back(data);
      if (packet.size() == packet_beats) begin
        if (!last) begin
          malformed(MALFORMED_MISSING_LAST);
          return;
        end
        execute(edge_number);
      end else if (last) begin
        malformed(MALFORMED_EARLY_LAST);
      end
    endfunction

    function void start_packet(longint edge_number, logic [63:0] header, bit last);
      packet.delete();
      packet.push_back(header);
      packet_beats = beats_of(header[63:60]);
      if (packet_beats == 0) begin
        malformed(MALFORMED_OPCODE);
        return;
      end
      if (packet_beats == 1) begin
        if (!last) begin
          malformed(MALFORMED_MISSING_LAST);
          return;
        end
        execute(edge_number);
        return;
      end
      if (last) begin
        malformed(MALFORMED_EARLY_LAST);
        return;
      end
      decode_state = DECODE_BODY;
    endfunction

    function void push_reply(logic [63:0] data, bit first, bit last);
      beat_t beat;
      beat.data = data;
      beat.first = first;
      beat.last = last;
      replies.push_back(beat);
    endfunction

    // Carry out a whole packet at the edge of its last beat
    function void execute(longint edge_number);
      logic [63:0] header = packet[0];
      logic [3:0] opcode = header[63:60];
      int group = header[10:0];
      int device = header[7:0];
      decode_state = DECODE_IDLE;
      open_write = -1;
      packets_done[opcode]++;
      case (opcode)
        OP_GROUP_WRITE: begin
          log_write(KEY_GROUP, group, {64'b0, records[group]}, {64'b0, packet[1]}, edge_number);
          records[group] = packet[1];
          push_reply(header, 1, 1);
        end
        OP_GROUP_READ: begin
          push_reply(header, 1, 0);
          push_reply(records[group], 0, 1);
        end
        OP_THRESHOLD_WRITE: begin
          log_write(KEY_THRESHOLDS, 0, {104'b0, thresholds}, {104'b0, header[23:0]}, edge_number);
          thresholds = header[23:0];
          push_reply(header, 1, 1);
        end
        OP_THRESHOLD_READ: begin
          push_reply(header, 1, 0);
          push_reply({40'b0, thresholds}, 0, 1);
        end
        OP_ROW_WRITE: begin
          links_t row = {packet[2], packet[1]};
          log_write(KEY_ROW, device, rows[device], row, edge_number);
          rows[device] = row;
          push_reply(header, 1, 1);
        end
        OP_ROW_READ: begin
          links_t row = (header[12:10] < RESOLVERS) ? rows[device] : '0;
          push_reply(header, 1, 0);
          push_reply(row[63:0], 0, 0);
          push_reply(row[127:64], 0, 1);
        end
        default: ;
      endcase
      packet.delete();
      awaiting_reply = 1;
      reply_first_edge = edge_number;
      reply_opcode = opcode;
    endfunction

    // Check one transferred reply beat; explanation is set when it is wrong
    function bit cfg_reply(longint edge_number, logic [63:0] data, bit first, bit last,
                           output string explanation);
      beat_t expected;
      explanation = "";
      if (replies.size() == 0) begin
        $sformat(explanation, "unexpected reply beat %016h first %0d last %0d", data, first, last);
        return 0;
      end
      expected = replies.pop_front();
      if (expected.data != data || expected.first != first || expected.last != last) begin
        $sformat(explanation, "reply beat expected %016h first %0d last %0d, seen %016h first %0d last %0d",
                 expected.data, expected.first, expected.last, data, first, last);
        return 0;
      end
      if (last) begin
        awaiting_reply = 0;
        if (open_write >= 0) writes[open_write].last = edge_number;
        open_write = -1;
      end
      return 1;
    endfunction

    // Whether the decoder is inside a packet or its reply
    function bit cfg_busy();
      return decode_state == DECODE_BODY || awaiting_reply;
    endfunction

  endclass

endpackage
