package noc_model;

  localparam int LANES = noc_pkg::LANES;
  localparam int PORTS = 4 * LANES + 2;
  localparam int TILES = 4;
  localparam int LINKS = 8;
  localparam int BUFFERS = 8;
  localparam int AGENT_LANES = LINKS * LANES;
  localparam int ENDPOINTS = AGENT_LANES + 2 * TILES;
  localparam int BUFFER_WORDS = 512;
  localparam int EGRESS_DEPTH = 16;
  localparam int INGRESS_DEPTH = 8;
  localparam int COUNT_LIMIT = 1023;

  // crossbar index of each link
  localparam int OUTER_Y = 0;
  localparam int OUTER_X = LANES;
  localparam int INNER_X = 2 * LANES;
  localparam int INNER_Y = 3 * LANES;
  localparam int INGRESS = 4 * LANES;

  // result codes
  localparam logic [31:0] RESULT_OK = 32'd0;
  localparam logic [31:0] RESULT_CONFLICT = 32'd1;
  localparam logic [31:0] RESULT_NO_INPUT = 32'd2;
  localparam logic [31:0] RESULT_BUSY = 32'd3;
  localparam logic [31:0] RESULT_SELECTED = 32'd4;
  localparam logic [31:0] RESULT_READ_ONLY = 32'd5;
  localparam logic [31:0] RESULT_UNMAPPED = 32'd6;
  localparam logic [31:0] RESULT_ABORTED = 32'hFFFF_FFFF;

  // tile register offsets
  localparam int SELECT_OFFSET = 'h00;
  localparam int PRELOAD_OFFSET = 'h20;
  localparam int INFLIGHT_OFFSET = 'h40;
  localparam int CREDIT_OFFSET = 'h60;
  localparam int ERROR_OFFSET = 'h70;
  localparam int INGRESS_OFFSET = 'h71;
  localparam int TILE_PARAMS_OFFSET = 'h7F;

  // block registers
  localparam int BUFFER_BASE = 'h1000;
  localparam int LEVEL_OFFSET = 0;
  localparam int STATUS_OFFSET = 1;
  localparam int PENDING_OFFSET = 2;
  localparam int BLOCK_PARAMS_ADDRESS = 'h10FF;

  typedef enum int {
    REG_UNMAPPED,
    REG_SELECT,
    REG_PRELOAD,
    REG_INFLIGHT,
    REG_CREDIT,
    REG_ERROR,
    REG_INGRESS,
    REG_TILE_PARAMS,
    REG_LEVEL,
    REG_STATUS,
    REG_PENDING,
    REG_BLOCK_PARAMS
  } register_kind_t;

  typedef struct {
    register_kind_t kind;
    int tile;
    int index;
  } register_t;

  typedef struct {
    int tile;
    int in_port;
    int out_port;
  } hop_t;

  typedef struct {
    logic [31:0] data;
    longint cycle;
    bit droppable;
    bit skippable;
    bit dropped;
  } word_t;

  // address decode
  function automatic register_t decode(logic [15:0] address);
    register_t r;
    int offset;
    r.kind = REG_UNMAPPED;
    r.tile = 0;
    r.index = 0;
    if (address < 16'h0400) begin
      r.tile = address[9:8];
      offset = address[7:0];
      r.index = offset;
      if (offset < SELECT_OFFSET + PORTS) begin
        r.kind = REG_SELECT;
      end else if (offset >= PRELOAD_OFFSET && offset < PRELOAD_OFFSET + 2) begin
        r.kind = REG_PRELOAD;
        r.index = offset - PRELOAD_OFFSET;
      end else if (offset >= INFLIGHT_OFFSET && offset < INFLIGHT_OFFSET + PORTS) begin
        r.kind = REG_INFLIGHT;
        r.index = offset - INFLIGHT_OFFSET;
      end else if (offset >= CREDIT_OFFSET && offset < CREDIT_OFFSET + 2) begin
        r.kind = REG_CREDIT;
        r.index = offset - CREDIT_OFFSET;
      end else if (offset == ERROR_OFFSET) begin
        r.kind = REG_ERROR;
      end else if (offset == INGRESS_OFFSET) begin
        r.kind = REG_INGRESS;
      end else if (offset == TILE_PARAMS_OFFSET) begin
        r.kind = REG_TILE_PARAMS;
      end
    end else if (address >= BUFFER_BASE && address < BUFFER_BASE + 16 * BUFFERS) begin
      r.index = (address - BUFFER_BASE) / 16;
      case ((address - BUFFER_BASE) % 16)
        LEVEL_OFFSET: r.kind = REG_LEVEL;
        STATUS_OFFSET: r.kind = REG_STATUS;
        PENDING_OFFSET: r.kind = REG_PENDING;
        default: r.kind = REG_UNMAPPED;
      endcase
    end else if (address == BLOCK_PARAMS_ADDRESS) begin
      r.kind = REG_BLOCK_PARAMS;
    end
    return r;
  endfunction

  // endpoints: agent lanes link*LANES+lane, then cluster lanes AGENT_LANES+2*tile+k
  function automatic bit is_agent(int endpoint);
    return endpoint < AGENT_LANES;
  endfunction

  function automatic int agent_endpoint(int link, int lane);
    return link * LANES + lane;
  endfunction

  function automatic int cluster_endpoint(int tile, int lane);
    return AGENT_LANES + 2 * tile + lane;
  endfunction

  function automatic int endpoint_tile(int endpoint);
    if (is_agent(endpoint)) return (endpoint / LANES) / 2;
    return (endpoint - AGENT_LANES) / 2;
  endfunction

  function automatic int endpoint_port(int endpoint);
    int link;
    if (!is_agent(endpoint)) return INGRESS + (endpoint - AGENT_LANES) % 2;
    link = endpoint / LANES;
    return ((link % 2) ? OUTER_X : OUTER_Y) + endpoint % LANES;
  endfunction

  // buffer 2p+k belongs to egress lane k of tile p
  function automatic int endpoint_buffer(int endpoint);
    return endpoint - AGENT_LANES;
  endfunction

  function automatic int x_neighbour(int tile);
    return tile ^ 1;
  endfunction

  function automatic int y_neighbour(int tile);
    return 3 - tile;
  endfunction

  function automatic string tile_name(int tile);
    string names[4] = '{"nw", "ne", "se", "sw"};
    return names[tile];
  endfunction

  function automatic string endpoint_name(int endpoint);
    string links[8] = '{"nw_n", "nw_w", "ne_n", "ne_e", "se_s", "se_e", "sw_s", "sw_w"};
    if (is_agent(endpoint)) return $sformatf("agent_%s[%0d]", links[endpoint / LANES], endpoint % LANES);
    return $sformatf("cluster_%s[%0d]", tile_name(endpoint_tile(endpoint)), (endpoint - AGENT_LANES) % 2);
  endfunction

  // credit counter of a source
  class credit_counter;
    int count;
    int outstanding;
    int received;
    longint due[$];

    function new();
      clear();
    endfunction

    function void clear();
      count = 0;
      outstanding = 0;
      received = 0;
      due.delete();
    endfunction

    // cycles in which credits must arrive, for circuits of fixed latency
    function void expect_at(longint cycle);
      due.push_back(cycle);
    endfunction

    function bit due_now(longint cycle);
      if (due.size() > 0 && due[0] == cycle) begin
        void'(due.pop_front());
        return 1;
      end
      return 0;
    endfunction

    function longint next_due();
      return (due.size() > 0) ? due[0] : -1;
    endfunction

    // the oldest due cycle that has passed, or -1
    function longint overdue(longint cycle);
      if (due.size() > 0 && due[0] <= cycle) return due.pop_front();
      return -1;
    endfunction

    function void load(int depth);
      count = depth;
    endfunction

    function bit can_send();
      return count > 0;
    endfunction

    function void send();
      count--;
      outstanding++;
    endfunction

    // a credit with nothing outstanding is an error of the network
    function bit credit();
      received++;
      if (outstanding == 0) return 0;
      outstanding--;
      count++;
      return 1;
    endfunction
  endclass

  // bounded first-in first-out store of words
  class word_fifo;
    int depth;
    logic [31:0] words[$];

    function new(int depth);
      this.depth = depth;
    endfunction

    function bit full();
      return words.size() >= depth;
    endfunction

    function bit push(logic [31:0] data);
      if (full()) return 0;
      words.push_back(data);
      return 1;
    endfunction

    function logic [31:0] pop();
      return words.pop_front();
    endfunction

    function int size();
      return words.size();
    endfunction

    function void clear();
      words.delete();
    endfunction
  endclass

  // stream buffer: 512 words of SRAM ahead of a 16-word egress FIFO
  class stream_buffer;
    int kept;
    int dropped;
    bit overflow;
    bit stalled;

    function new();
      clear();
    endfunction

    function void clear();
      kept = 0;
      dropped = 0;
      overflow = 0;
    endfunction

    // arrival while the cluster is stalled: the FIFO fills first, then the SRAM
    function bit arrive();
      if (stalled && kept >= BUFFER_WORDS + EGRESS_DEPTH) begin
        dropped++;
        overflow = 1;
        return 0;
      end
      kept++;
      return 1;
    endfunction

    function void deliver();
      if (kept > 0) kept--;
    endfunction

    function int level();
      return (kept > EGRESS_DEPTH) ? kept - EGRESS_DEPTH : 0;
    endfunction
  endclass

  // circuit from a source endpoint to a destination endpoint
  class circuit;
    int source;
    int destination;
    hop_t hops[$];

    function new(int source, int destination, int route[$], int inner_lanes[$]);
      hop_t hop;
      this.source = source;
      this.destination = destination;
      hop.tile = endpoint_tile(source);
      hop.in_port = endpoint_port(source);
      if (route.size() == 0 || route[0] != hop.tile)
        $fatal(1, "route of %s does not start at its tile", endpoint_name(source));
      for (int i = 1; i < route.size(); i++) begin
        int base;
        if (route[i] == x_neighbour(hop.tile)) base = INNER_X;
        else if (route[i] == y_neighbour(hop.tile)) base = INNER_Y;
        else $fatal(1, "tiles %0d and %0d are not neighbours", hop.tile, route[i]);
        hop.out_port = base + inner_lanes[i - 1];
        hops.push_back(hop);
        hop.tile = route[i];
        hop.in_port = base + inner_lanes[i - 1];
      end
      if (hop.tile != endpoint_tile(destination))
        $fatal(1, "route does not end at the tile of %s", endpoint_name(destination));
      hop.out_port = endpoint_port(destination);
      hops.push_back(hop);
    endfunction

    function int length();
      return hops.size();
    endfunction

    function bit uses(int tile, int out_port);
      foreach (hops[i]) if (hops[i].tile == tile && hops[i].out_port == out_port) return 1;
      return 0;
    endfunction

    function string name();
      return $sformatf("%s->%s", endpoint_name(source), endpoint_name(destination));
    endfunction
  endclass

  // words of one source in the order sent
  class word_stream;
    word_t words[$];
    int sent;
    int delivered;
    int lost;
    int dropped;

    function new();
      sent = 0;
      delivered = 0;
      lost = 0;
      dropped = 0;
    endfunction

    // words still owed to the destination
    function int pending();
      int count = 0;
      foreach (words[i]) if (!words[i].dropped && !words[i].skippable) count++;
      return count;
    endfunction
  endclass

  // registers of one tile
  class tile_registers;
    logic [5:0] select[PORTS];
    logic [9:0] preload[2];
    int counter_loaded[2];
    bit orphan;
    bit stray;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (select[o]) select[o] = '0;
      preload = '{default: '0};
      counter_loaded = '{default: 0};
      orphan = 0;
      stray = 0;
    endfunction

    function bit enabled(int out_port);
      return select[out_port][5];
    endfunction

    function int selected_input(int out_port);
      return select[out_port][4:0];
    endfunction

    function int user_of(int in_port);
      foreach (select[o]) if (select[o][5] && select[o][4:0] == in_port) return o;
      return -1;
    endfunction

    // judged against the registers before the write
    function logic [31:0] judge_select(int out_port, logic [15:0] value, int inflight);
      bit enable = value[5];
      int in_port = value[4:0];
      logic [5:0] stored = enable ? {1'b1, value[4:0]} : 6'd0;
      int user;
      if (enable && in_port >= PORTS) return RESULT_NO_INPUT;
      user = user_of(in_port);
      if (enable && user >= 0 && user != out_port) return RESULT_CONFLICT;
      if (select[out_port][5] && stored != select[out_port] && inflight != 0) return RESULT_BUSY;
      return RESULT_OK;
    endfunction

    function void apply_select(int out_port, logic [15:0] value);
      logic [5:0] stored = value[5] ? {1'b1, value[4:0]} : 6'd0;
      int in_port = value[4:0];
      if (stored[5] && in_port >= INGRESS && stored != select[out_port])
        counter_loaded[in_port - INGRESS] = preload[in_port - INGRESS];
      select[out_port] = stored;
    endfunction

    function logic [31:0] judge_preload(int lane);
      if (user_of(INGRESS + lane) >= 0) return RESULT_SELECTED;
      return RESULT_OK;
    endfunction
  endclass

  // the whole block as seen at its ports
  class noc_network;
    tile_registers tiles[TILES];
    stream_buffer buffers[BUFFERS];
    circuit route_of[ENDPOINTS];
    int source_of[ENDPOINTS];
    word_stream streams[ENDPOINTS];
    int sink_held[ENDPOINTS];
    int errors;
    string last_error;

    function new();
      foreach (tiles[t]) tiles[t] = new();
      foreach (buffers[b]) buffers[b] = new();
      foreach (streams[e]) streams[e] = new();
      foreach (source_of[e]) source_of[e] = -1;
      foreach (sink_held[e]) sink_held[e] = 0;
      errors = 0;
    endfunction

    // circuits

    function circuit circuit_at(int tile, int out_port);
      foreach (route_of[e]) if (route_of[e] != null && route_of[e].uses(tile, out_port)) return route_of[e];
      return null;
    endfunction

    function void add_circuit(circuit c);
      route_of[c.source] = c;
      source_of[c.destination] = c.source;
    endfunction

    function void remove_circuit(int source);
      if (route_of[source] == null) return;
      source_of[route_of[source].destination] = -1;
      route_of[source] = null;
    endfunction

    // settled words in flight of a circuit, counted at its last output lane
    function int inflight_of(circuit c);
      int destination = c.destination;
      int pending = streams[c.source].pending();
      if (is_agent(destination)) return sink_held[destination] + (is_agent(c.source) ? pending : 0);
      if (!is_agent(c.source)) pending = pending - ingress_waiting(c.source);
      return (pending > EGRESS_DEPTH) ? pending - EGRESS_DEPTH : 0;
    endfunction

    // settled words of an ingress lane that are still in its FIFO
    function int ingress_waiting(int source);
      circuit c = route_of[source];
      int pending = streams[source].pending();
      int tile = endpoint_tile(source);
      int lane = (source - AGENT_LANES) % 2;
      int moved;
      if (c == null) return pending;
      if (is_agent(c.destination)) return pending;
      if (tiles[tile].counter_loaded[lane] > BUFFER_WORDS) return 0;
      moved = tiles[tile].counter_loaded[lane] + EGRESS_DEPTH;
      return (pending > moved) ? pending - moved : 0;
    endfunction

    function int inflight(int tile, int out_port);
      circuit c = circuit_at(tile, out_port);
      if (c == null) return 0;
      return inflight_of(c);
    endfunction

    function int credit_count(int tile, int lane);
      circuit c = route_of[cluster_endpoint(tile, lane)];
      int loaded = tiles[tile].counter_loaded[lane];
      if (c == null) return loaded;
      return loaded - inflight_of(c);
    endfunction

    // words and credits

    // a member of an element of a handle array is changed through a local handle (Verilator)
    function void record_send(int source, logic [31:0] data, longint cycle, bit droppable = 0, bit skippable = 0);
      word_stream stream;
      word_t word;
      circuit c = route_of[source];
      word.data = data;
      word.cycle = cycle;
      word.droppable = droppable;
      word.skippable = skippable;
      word.dropped = 0;
      if (c != null && !is_agent(c.destination)) word.dropped = !buffers[endpoint_buffer(c.destination)].arrive();
      stream = streams[source];
      stream.words.push_back(word);
      stream.sent++;
      if (word.dropped) stream.dropped++;
    endfunction

    // a word sent into a tile whose select is not yet set
    function void record_orphan(int source, int tile);
      word_stream stream = streams[source];
      tile_registers registers = tiles[tile];
      void'(stream.words.pop_back());
      stream.sent--;
      registers.orphan = 1;
    endfunction

    // checks a delivered word; returns an empty string when it matches
    function string record_delivery(int destination, logic [31:0] data, longint cycle, output int latency,
                                    output int hops);
      int source = source_of[destination];
      word_stream stream;
      latency = -1;
      hops = 0;
      if (source < 0) return $sformatf("word %h on %s, which ends no circuit", data, endpoint_name(destination));
      stream = streams[source];
      hops = route_of[source].length();

      // words that a drop or reset removed stand ahead of it
      while (stream.words.size() > 0 && stream.words[0].dropped) void'(stream.words.pop_front());
      if (stream.words.size() == 0)
        return $sformatf("word %h on %s with none expected from %s", data, endpoint_name(destination),
                         endpoint_name(source));
      if (stream.words[0].data !== data && stream.words[0].skippable) begin
        int skip = 0;
        while (skip < stream.words.size() && stream.words[skip].skippable && stream.words[skip].data !== data) skip++;
        if (skip < stream.words.size() && stream.words[skip].data === data) begin
          repeat (skip) begin
            void'(stream.words.pop_front());
            if (!is_agent(destination)) buffers[endpoint_buffer(destination)].deliver();
          end
          stream.lost += skip;
        end
      end
      if (stream.words[0].data !== data)
        return $sformatf("word %h on %s, expected %h (word %0d from %s)", data, endpoint_name(destination),
                         stream.words[0].data, stream.delivered, endpoint_name(source));
      latency = cycle - stream.words[0].cycle;
      void'(stream.words.pop_front());
      stream.delivered++;
      if (!is_agent(destination)) buffers[endpoint_buffer(destination)].deliver();
      return "";
    endfunction

    // words that a reset may discard; skippable ones may leave a gap in the stream
    function void mark_skippable(int source, int first, int count);
      word_stream stream = streams[source];
      for (int i = first; i < stream.words.size() && i < first + count; i++) stream.words[i].skippable = 1;
    endfunction

    function void mark_tail_skippable(int source, int count);
      word_stream stream = streams[source];
      int size = stream.words.size();
      mark_skippable(source, (size > count) ? size - count : 0, count);
    endfunction

    function void clear_skippable(int source);
      word_stream stream = streams[source];
      foreach (stream.words[i]) stream.words[i].skippable = 0;
    endfunction

    function void purge_skippable(int source);
      word_stream stream = streams[source];
      circuit c = route_of[source];
      word_t kept[$];
      foreach (stream.words[i]) begin
        if (stream.words[i].skippable) begin
          stream.lost++;
          if (c != null && !is_agent(c.destination) && !stream.words[i].dropped)
            buffers[endpoint_buffer(c.destination)].deliver();
        end else begin
          kept.push_back(stream.words[i]);
        end
      end
      stream.words = kept;
    endfunction

    // droppable words are those of a network reset, gone once it ends
    function void purge_droppable(int source);
      word_stream stream = streams[source];
      word_t kept[$];
      foreach (stream.words[i]) begin
        if (stream.words[i].droppable) stream.lost++;
        else kept.push_back(stream.words[i]);
      end
      stream.words = kept;
    endfunction

    // changes made by the tests
    function void set_stalled(int buffer, bit stalled);
      stream_buffer b = buffers[buffer];
      b.stalled = stalled;
    endfunction

    function void set_drained(int buffer, bit overflow);
      stream_buffer b = buffers[buffer];
      b.kept = 0;
      b.overflow = overflow;
    endfunction

    function void set_stray(int tile);
      tile_registers registers = tiles[tile];
      registers.stray = 1;
    endfunction

    // resets

    // every word in the network may be lost from the fall of the reset on
    function void net_reset_fall();
      foreach (streams[e]) begin
        word_stream stream = streams[e];
        foreach (stream.words[i]) stream.words[i].droppable = 1;
      end
    endfunction

    // at the rise nothing of before is left
    function void net_reset();
      foreach (tiles[t]) tiles[t].reset();
      foreach (buffers[b]) buffers[b].clear();
      foreach (route_of[e]) remove_circuit(e);
      foreach (sink_held[e]) sink_held[e] = 0;
      foreach (streams[e]) purge_droppable(e);
    endfunction

    // registers

    function logic [31:0] read(logic [15:0] address);
      register_t r = decode(address);
      tile_registers tile = tiles[r.tile];
      case (r.kind)
        REG_SELECT: return 32'(tile.select[r.index]);
        REG_PRELOAD: return 32'(tile.preload[r.index]);
        REG_INFLIGHT: return 32'(inflight(r.tile, r.index));
        REG_CREDIT: return 32'(credit_count(r.tile, r.index));
        REG_ERROR: return {30'd0, tile.stray, tile.orphan};
        REG_INGRESS: return {30'd0, ingress_waiting(cluster_endpoint(r.tile, 1)) > 0,
                             ingress_waiting(cluster_endpoint(r.tile, 0)) > 0};
        REG_TILE_PARAMS: return 32'(LANES);
        REG_LEVEL: return 32'(buffers[r.index].level());
        REG_STATUS: return {31'd0, buffers[r.index].overflow};
        REG_PENDING: return 32'd0;
        REG_BLOCK_PARAMS: return 32'(LANES) | (32'(TILES) << 4);
        default: return 32'd0;
      endcase
    endfunction

    // applies a write and returns its result code
    function logic [31:0] write(logic [15:0] address, logic [31:0] data);
      register_t r = decode(address);
      tile_registers tile = tiles[r.tile];
      logic [31:0] result;
      case (r.kind)
        REG_SELECT: begin
          result = tile.judge_select(r.index, data[15:0], inflight(r.tile, r.index));
          if (result == RESULT_OK) tile.apply_select(r.index, data[15:0]);
        end
        REG_PRELOAD: begin
          result = tile.judge_preload(r.index);
          if (result == RESULT_OK) tile.preload[r.index] = data[9:0];
        end
        REG_ERROR: begin
          result = RESULT_OK;
          if (data[0]) tile.orphan = 0;
          if (data[1]) tile.stray = 0;
        end
        REG_STATUS: begin
          stream_buffer buffer = buffers[r.index];
          result = RESULT_OK;
          if (data[0]) buffer.overflow = 0;
        end
        REG_INFLIGHT, REG_CREDIT, REG_INGRESS, REG_TILE_PARAMS, REG_LEVEL, REG_PENDING, REG_BLOCK_PARAMS:
          result = RESULT_READ_ONLY;
        default: result = RESULT_UNMAPPED;
      endcase
      return result;
    endfunction
  endclass

endpackage
