// ============================================================================
// hz_reference_pkg.sv
// Reference model of the coarse depth-test unit
// ============================================================================

`timescale 1ns/1ps

package hz_reference_pkg;

  // ==========================================================================
  // Sizes and constants
  // ==========================================================================
  localparam int          SLICES              = 8;
  localparam int          RASTER_PORTS        = 4;
  localparam int          DEPTH_PORTS         = 4;
  localparam int          TILES_PER_SLICE     = 512;
  localparam int          BANKS               = 4;
  localparam int          PIXELS              = 65536;
  localparam int          CLEAR_CYCLES        = 128;
  localparam logic [31:0] ID_VALUE            = 32'h485A_0100;

  // The top never overrides the slice's default, so the bench uses it too.
  localparam int          SB_ENTRIES_PER_BANK = 16;

  // ==========================================================================
  // Formats
  // ==========================================================================
  typedef struct packed {
    logic [24:0] reserved;
    logic [9:0]  quad_id;
    logic [23:0] dzdy;
    logic [23:0] dzdx;
    logic [23:0] z0;
    logic        zwrite;
    logic [3:0]  coverage;
    logic        pos_y;
    logic        pos_x;
    logic        rate_y;
    logic        rate_x;
    logic [5:0]  tile_y;
    logic [5:0]  tile_x;
  } fragment_t;

  typedef struct packed {
    logic [2:0] slice;
    logic [8:0] index;
    logic [5:0] generation;
    logic [1:0] bank;
    logic [3:0] entry;
  } tag_t;

  typedef struct packed {
    logic [9:0]  quad_id;
    logic [23:0] dzdy;
    logic [23:0] dzdx;
    logic [23:0] z0;
    logic        pos_y;
    logic        pos_x;
    logic        rate_y;
    logic        rate_x;
    logic        zwrite;
    logic        accept;
    logic [15:0] pixel_mask;
    tag_t        tag;
  } output_t;

  typedef struct packed {
    logic [15:0] mask;
    logic [15:0] aux;
    logic [15:0] min;
    logic [15:0] max;
  } entry_t;

  typedef enum int {
    RESULT_CULL,
    RESULT_ACCEPT,
    RESULT_PASS
  } result_e;

  // Output bits that the model predicts: all but the tag's entry and generation
  localparam logic [127:0] OUTPUT_COMPARE_MASK = ~128'h0000_0FCF;

  // ==========================================================================
  // Tile mapping
  // ==========================================================================
  function automatic logic [2:0] tile_slice(logic [5:0] tile_x, logic [5:0] tile_y);
    return {tile_y[0], tile_x[1:0]};
  endfunction

  function automatic logic [8:0] tile_index(logic [5:0] tile_x, logic [5:0] tile_y);
    return {tile_y[5:1], tile_x[5:2]};
  endfunction

  function automatic logic [1:0] tile_bank(logic [5:0] tile_x, logic [5:0] tile_y);
    return tile_x[3:2] ^ tile_y[2:1];
  endfunction

  function automatic logic [5:0] index_tile_x(logic [2:0] slice, logic [8:0] index);
    return {index[3:0], slice[1:0]};
  endfunction

  function automatic logic [5:0] index_tile_y(logic [2:0] slice, logic [8:0] index);
    return {index[8:4], slice[2]};
  endfunction

  function automatic int fragment_slice(fragment_t fragment);
    return int'(tile_slice(fragment.tile_x, fragment.tile_y));
  endfunction

  // The n-th tile of a slice whose bank is the given one
  function automatic logic [8:0] bank_tile_index(int slice, int bank, int n);
    int count;
    count = 0;
    for (int index = 0; index < TILES_PER_SLICE; index++) begin
      logic [5:0] tile_x;
      logic [5:0] tile_y;
      tile_x = index_tile_x(3'(slice), 9'(index));
      tile_y = index_tile_y(3'(slice), 9'(index));
      if (int'(tile_bank(tile_x, tile_y)) == bank) begin
        if (count == n) begin
          return 9'(index);
        end
        count++;
      end
    end
    return 9'h000;
  endfunction

  // ==========================================================================
  // Pixel mask and depth bounds
  // ==========================================================================
  function automatic int footprint_x(fragment_t fragment);
    return (fragment.rate_x == 1'b0 && fragment.pos_x == 1'b1) ? 2 : 0;
  endfunction

  function automatic int footprint_y(fragment_t fragment);
    return (fragment.rate_y == 1'b0 && fragment.pos_y == 1'b1) ? 2 : 0;
  endfunction

  function automatic logic [15:0] pixel_mask(fragment_t fragment);
    logic [15:0] mask;
    int          width;
    int          height;
    int          origin_x;
    int          origin_y;
    width    = 1 + int'(fragment.rate_x);
    height   = 1 + int'(fragment.rate_y);
    origin_x = footprint_x(fragment);
    origin_y = footprint_y(fragment);
    mask     = '0;
    for (int k = 0; k < 4; k++) begin
      if (fragment.coverage[k]) begin
        for (int dy = 0; dy < height; dy++) begin
          for (int dx = 0; dx < width; dx++) begin
            int px;
            int py;
            px = origin_x + (k % 2) * width + dx;
            py = origin_y + (k / 2) * height + dy;
            mask[4 * py + px] = 1'b1;
          end
        end
      end
    end
    return mask;
  endfunction

  function automatic int pixel_depth(fragment_t fragment, int px, int py);
    int depth;
    depth = int'({8'h00, fragment.z0});
    depth += (px - footprint_x(fragment)) * int'($signed(fragment.dzdx));
    depth += (py - footprint_y(fragment)) * int'($signed(fragment.dzdy));
    return depth;
  endfunction

  function automatic int clamp_depth(int depth);
    if (depth < 0) begin
      return 0;
    end
    if (depth > 32'h00FF_FFFF) begin
      return 32'h00FF_FFFF;
    end
    return depth;
  endfunction

  // Minimum and maximum over the covered pixels, clamped, then shifted to 16 bits
  function automatic void depth_bounds(input  fragment_t   fragment,
                                       output logic [15:0] minimum,
                                       output logic [15:0] maximum);
    logic [15:0] mask;
    int          low;
    int          high;
    bit          first;
    mask  = pixel_mask(fragment);
    low   = 0;
    high  = 0;
    first = 1'b1;
    for (int p = 0; p < 16; p++) begin
      if (mask[p]) begin
        int depth;
        depth = pixel_depth(fragment, p % 4, p / 4);
        if (first || depth < low) begin
          low = depth;
        end
        if (first || depth > high) begin
          high = depth;
        end
        first = 1'b0;
      end
    end
    minimum = 16'(clamp_depth(low) >> 8);
    maximum = 16'(clamp_depth(high) >> 8);
  endfunction

  // ==========================================================================
  // Output fragment
  // ==========================================================================
  function automatic output_t expected_output(fragment_t fragment, logic accept);
    output_t result;
    result                = '0;
    result.tag.slice      = tile_slice(fragment.tile_x, fragment.tile_y);
    result.tag.index      = tile_index(fragment.tile_x, fragment.tile_y);
    result.tag.bank       = tile_bank(fragment.tile_x, fragment.tile_y);
    result.pixel_mask     = pixel_mask(fragment);
    result.accept         = accept;
    result.zwrite         = fragment.zwrite;
    result.rate_x         = fragment.rate_x;
    result.rate_y         = fragment.rate_y;
    result.pos_x          = fragment.pos_x;
    result.pos_y          = fragment.pos_y;
    result.z0             = fragment.z0;
    result.dzdx           = fragment.dzdx;
    result.dzdy           = fragment.dzdy;
    result.quad_id        = fragment.quad_id;
    return result;
  endfunction

  // Fields that identify a fragment at the output, whatever its test result
  function automatic logic same_fragment(output_t seen, fragment_t fragment);
    output_t expected;
    expected = expected_output(fragment, seen.accept);
    return ((128'(seen) ^ 128'(expected)) & OUTPUT_COMPARE_MASK) == '0;
  endfunction

  function automatic string describe_output(output_t value);
    return $sformatf("tag s%0d i%0d b%0d e%0d g%0d mask %04h acc %0d zw %0d rate %0d%0d pos %0d%0d z0 %06h dx %06h dy %06h quad %0d",
                     value.tag.slice, value.tag.index, value.tag.bank, value.tag.entry,
                     value.tag.generation, value.pixel_mask, value.accept, value.zwrite,
                     value.rate_x, value.rate_y, value.pos_x, value.pos_y, value.z0,
                     value.dzdx, value.dzdy, value.quad_id);
  endfunction

  // ==========================================================================
  // Register map
  // ==========================================================================
  typedef enum int {
    REGISTER_ID,
    REGISTER_CTRL,
    REGISTER_STATUS,
    REGISTER_MBIST_MAP,
    REGISTER_CULLED,
    REGISTER_ACCEPTED,
    REGISTER_PASSED,
    REGISTER_HELD,
    REGISTER_RETIRE_ERR,
    REGISTER_UNMAPPED
  } register_e;

  function automatic register_e decode_register(input logic [11:0] address, output int slice);
    slice = 0;
    case (address)
      12'h000: return REGISTER_ID;
      12'h004: return REGISTER_CTRL;
      12'h008: return REGISTER_STATUS;
      12'h00C: return REGISTER_MBIST_MAP;
      default: ;
    endcase
    if (address >= 12'h100 && address < 12'h200) begin
      slice = int'(address[7:5]);
      case (address[4:0])
        5'h00:   return REGISTER_CULLED;
        5'h04:   return REGISTER_ACCEPTED;
        5'h08:   return REGISTER_PASSED;
        5'h0C:   return REGISTER_HELD;
        5'h10:   return REGISTER_RETIRE_ERR;
        default: return REGISTER_UNMAPPED;
      endcase
    end
    return REGISTER_UNMAPPED;
  endfunction

  function automatic logic [11:0] counter_address(register_e kind, int slice);
    logic [11:0] base;
    base = 12'h100 + 12'(32 * slice);
    case (kind)
      REGISTER_CULLED:     return base + 12'h000;
      REGISTER_ACCEPTED:   return base + 12'h004;
      REGISTER_PASSED:     return base + 12'h008;
      REGISTER_HELD:       return base + 12'h00C;
      REGISTER_RETIRE_ERR: return base + 12'h010;
      default:             return 12'hFFF;
    endcase
  endfunction

  // ==========================================================================
  // Tile table
  // ==========================================================================
  class hz_tile_table;

    entry_t entry [SLICES][TILES_PER_SLICE];

    function new();
      for (int s = 0; s < SLICES; s++) begin
        clear_slice(s, 1'b0);
      end
    endfunction

    function void clear_slice(int slice, logic far_plane);
      for (int i = 0; i < TILES_PER_SLICE; i++) begin
        entry[slice][i].max  = 16'hFFFF;
        entry[slice][i].min  = far_plane ? 16'hFFFF : 16'h0000;
        entry[slice][i].aux  = 16'h0000;
        entry[slice][i].mask = 16'h0000;
      end
    endfunction

    function result_e test_and_update(fragment_t fragment);
      int          slice;
      int          index;
      logic [15:0] mask;
      logic [15:0] fragment_min;
      logic [15:0] fragment_max;
      entry_t      current;
      entry_t      next;
      result_e     result;

      slice = fragment_slice(fragment);
      index = int'(tile_index(fragment.tile_x, fragment.tile_y));
      mask  = pixel_mask(fragment);

      // Zero coverage
      if (mask == 16'h0000) begin
        return RESULT_CULL;
      end

      // Strict tests
      depth_bounds(fragment, fragment_min, fragment_max);
      current = entry[slice][index];
      if (fragment_min > current.max) begin
        return RESULT_CULL;
      end
      result = (fragment_max < current.min) ? RESULT_ACCEPT : RESULT_PASS;

      // Update by the double-buffer filter
      if (fragment.zwrite) begin
        next      = current;
        next.min  = (fragment_min < current.min) ? fragment_min : current.min;
        next.mask = current.mask | mask;
        next.aux  = (fragment_max < current.max) ? fragment_max : current.max;
        if (current.aux > next.aux) begin
          next.aux = current.aux;
        end
        if (mask == 16'hFFFF) begin
          next.max  = (fragment_max < current.max) ? fragment_max : current.max;
          next.aux  = 16'h0000;
          next.mask = 16'h0000;
        end else if (next.mask == 16'hFFFF) begin
          next.max  = next.aux;
          next.aux  = 16'h0000;
          next.mask = 16'h0000;
        end
        entry[slice][index] = next;
      end
      return result;
    endfunction

  endclass

  // ==========================================================================
  // Whole unit
  // ==========================================================================
  // Fragments are queued per slice in acceptance order and tested lazily, when
  // the slice's next output arrives or the unit has drained, because a cull
  // is seen only as the absence of an output.
  typedef struct {
    longint    serial;
    logic      is_clear;
    logic      clear_far;
    fragment_t fragment;
    int        port;
    longint    cycle;
  } record_t;

  typedef struct {
    fragment_t fragment;
    output_t   seen;
    int        port;
  } arrival_t;

  typedef struct {
    logic        valid;
    tag_t        tag;
    longint      serial;
    logic [15:0] mask;
    logic [11:0] tile;
  } holder_t;

  class hz_unit_model;

    hz_tile_table table_model;
    record_t      pending       [SLICES][$];
    holder_t      holder        [SLICES][BANKS][16];
    longint       owner         [PIXELS];
    longint       last_serial   [PIXELS];
    longint       next_serial;
    longint       culled        [SLICES];
    longint       accepted      [SLICES];
    longint       passed        [SLICES];
    longint       retire_errors [SLICES];
    longint       culls_total;
    longint       accepts_total;
    longint       passes_total;
    int           generation    [SLICES][BANKS][16];
    longint       generations_checked;
    arrival_t     arrivals      [$];
    string        messages      [$];

    function new();
      table_model         = new();
      next_serial         = 0;
      generations_checked = 0;
      reset_unit();
    endfunction

    // ------------------------------------------------------------------------
    // Reset and clear
    // ------------------------------------------------------------------------
    // A reset discards everything in flight and clears the table with min = 0.
    function void reset_unit();
      arrivals.delete();
      for (int s = 0; s < SLICES; s++) begin
        pending[s].delete();
        table_model.clear_slice(s, 1'b0);
        culled[s]        = 0;
        accepted[s]      = 0;
        passed[s]        = 0;
        retire_errors[s] = 0;
        for (int b = 0; b < BANKS; b++) begin
          for (int e = 0; e < 16; e++) begin
            holder[s][b][e].valid = 1'b0;
            generation[s][b][e]   = 0;
          end
        end
      end
      for (int p = 0; p < PIXELS; p++) begin
        owner[p]       = -1;
        last_serial[p] = -1;
      end
    endfunction

    // Fragments accepted before the marker see the old table.
    function void mark_clear(logic far_plane);
      record_t marker;
      marker           = '{default: '0};
      marker.is_clear  = 1'b1;
      marker.clear_far = far_plane;
      marker.serial    = next_serial;
      for (int s = 0; s < SLICES; s++) begin
        pending[s].push_back(marker);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Acceptance
    // ------------------------------------------------------------------------
    function longint accept(fragment_t fragment, int port, longint cycle);
      record_t record;
      record           = '{default: '0};
      record.serial    = next_serial;
      record.fragment  = fragment;
      record.port      = port;
      record.cycle     = cycle;
      pending[fragment_slice(fragment)].push_back(record);
      next_serial++;
      return record.serial;
    endfunction

    // ------------------------------------------------------------------------
    // Tile test in slice order
    // ------------------------------------------------------------------------
    // Pops the slice's queue up to its next fragment that is not culled.
    function logic next_survivor(input int slice, output record_t record, output result_e result);
      while (pending[slice].size() > 0) begin
        record = pending[slice].pop_front();
        if (record.is_clear) begin
          table_model.clear_slice(slice, record.clear_far);
          continue;
        end
        result = table_model.test_and_update(record.fragment);
        if (result == RESULT_CULL) begin
          culled[slice]++;
          culls_total++;
          forget_generations(slice, int'(tile_bank(record.fragment.tile_x, record.fragment.tile_y)));
          continue;
        end
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // A culled fragment took an entry of its bank that no output names.
    function void forget_generations(int slice, int bank);
      for (int e = 0; e < 16; e++) begin
        generation[slice][bank][e] = -1;
      end
    endfunction

    // Position of the first queued fragment of the slice that the output names
    function int queue_position(output_t seen);
      int slice;
      slice = int'(seen.tag.slice);
      for (int i = 0; i < pending[slice].size(); i++) begin
        if (!pending[slice][i].is_clear && same_fragment(seen, pending[slice][i].fragment)) begin
          return i;
        end
      end
      return 1 << 30;
    endfunction

    // ------------------------------------------------------------------------
    // Depth-stage arrival
    // ------------------------------------------------------------------------
    // Outputs of one cycle: those of one slice are taken in queue order.
    function void receive_cycle(output_t seen [$], int ports [$], longint cycle);
      int order [$];
      for (int i = 0; i < seen.size(); i++) begin
        order.push_back(i);
      end
      for (int i = 0; i < order.size(); i++) begin
        for (int j = i + 1; j < order.size(); j++) begin
          if (seen[order[j]].tag.slice == seen[order[i]].tag.slice &&
              queue_position(seen[order[j]]) < queue_position(seen[order[i]])) begin
            int swap;
            swap     = order[i];
            order[i] = order[j];
            order[j] = swap;
          end
        end
      end
      foreach (order[i]) begin
        receive(seen[order[i]], ports[order[i]], cycle);
      end
    endfunction

    function void receive(output_t seen, int port, longint cycle);
      int       slice;
      record_t  record;
      result_e  result;
      output_t  expected;
      tag_t     tag;
      arrival_t arrival;

      tag           = seen.tag;
      slice         = int'(tag.slice);
      arrival.seen  = seen;
      arrival.port  = port;

      if (!next_survivor(slice, record, result)) begin
        messages.push_back($sformatf("depth%0d: output with no fragment left to test in slice %0d: %s",
                                     port, slice, describe_output(seen)));
        arrival.fragment = '0;
        arrivals.push_back(arrival);
        return;
      end
      arrival.fragment = record.fragment;
      arrivals.push_back(arrival);

      // Fields and test result
      expected = expected_output(record.fragment, result == RESULT_ACCEPT);
      if (((128'(seen) ^ 128'(expected)) & OUTPUT_COMPARE_MASK) != '0) begin
        messages.push_back($sformatf("depth%0d: slice %0d output differs from fragment %0d (rast%0d cycle %0d)\n  expected %s\n  seen     %s",
                                     port, slice, record.serial, record.port, record.cycle,
                                     describe_output(expected), describe_output(seen)));
      end
      if (result == RESULT_ACCEPT) begin
        accepted[slice]++;
        accepts_total++;
      end else begin
        passed[slice]++;
        passes_total++;
      end

      // Scoreboard entry
      if (int'(tag.entry) >= SB_ENTRIES_PER_BANK) begin
        messages.push_back($sformatf("depth%0d: tag entry %0d beyond the bank: %s",
                                     port, tag.entry, describe_output(seen)));
      end
      if (holder[slice][tag.bank][tag.entry].valid) begin
        messages.push_back($sformatf("depth%0d: entry s%0d b%0d e%0d still owned by fragment %0d: %s",
                                     port, slice, tag.bank, tag.entry,
                                     holder[slice][tag.bank][tag.entry].serial, describe_output(seen)));
      end

      // Each allocation since reset adds one to the entry's generation
      if (generation[slice][tag.bank][tag.entry] >= 0) begin
        logic [5:0] expected_generation;
        expected_generation = 6'(generation[slice][tag.bank][tag.entry] + 1);
        generations_checked++;
        if (tag.generation != expected_generation) begin
          messages.push_back($sformatf("depth%0d: entry s%0d b%0d e%0d generation %0d, expected %0d: %s",
                                       port, slice, tag.bank, tag.entry, tag.generation,
                                       expected_generation, describe_output(seen)));
        end
      end
      generation[slice][tag.bank][tag.entry] = int'(tag.generation);

      // Pixel ownership and order
      begin
        logic [11:0] tile;
        tile = {record.fragment.tile_y, record.fragment.tile_x};
        for (int p = 0; p < 16; p++) begin
          if (seen.pixel_mask[p]) begin
            int pixel;
            pixel = {tile, 4'(p)};
            if (owner[pixel] >= 0) begin
              messages.push_back($sformatf("depth%0d: fragment %0d on tile (%0d,%0d) pixel %0d arrived while fragment %0d owns it",
                                           port, record.serial, record.fragment.tile_x,
                                           record.fragment.tile_y, p, owner[pixel]));
            end
            if (last_serial[pixel] > record.serial) begin
              messages.push_back($sformatf("depth%0d: fragment %0d on tile (%0d,%0d) pixel %0d arrived after younger fragment %0d",
                                           port, record.serial, record.fragment.tile_x,
                                           record.fragment.tile_y, p, last_serial[pixel]));
            end
            owner[pixel]       = record.serial;
            last_serial[pixel] = record.serial;
          end
        end
        holder[slice][tag.bank][tag.entry].valid  = 1'b1;
        holder[slice][tag.bank][tag.entry].tag    = tag;
        holder[slice][tag.bank][tag.entry].serial = record.serial;
        holder[slice][tag.bank][tag.entry].mask   = seen.pixel_mask;
        holder[slice][tag.bank][tag.entry].tile   = tile;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Retire
    // ------------------------------------------------------------------------
    // Returns 1 when the retire releases an entry of an output fragment, else
    // counts the retire error that the slice must count.
    function logic retire(int port, tag_t tag);
      holder_t held;
      if (int'(tag.entry) < SB_ENTRIES_PER_BANK && int'(tag.slice) == port) begin
        held = holder[port][tag.bank][tag.entry];
        if (held.valid && held.tag == tag) begin
          for (int p = 0; p < 16; p++) begin
            if (held.mask[p]) begin
              owner[{held.tile, 4'(p)}] = -1;
            end
          end
          holder[port][tag.bank][tag.entry].valid = 1'b0;
          return 1'b1;
        end
      end
      retire_errors[port]++;
      return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Drained unit
    // ------------------------------------------------------------------------
    // Every fragment still queued must be a cull.
    function void drain();
      for (int s = 0; s < SLICES; s++) begin
        record_t record;
        result_e result;
        while (next_survivor(s, record, result)) begin
          messages.push_back($sformatf("slice %0d: fragment %0d (rast%0d cycle %0d, quad %0d) never reached the depth stage, expected %s",
                                       s, record.serial, record.port, record.cycle,
                                       record.fragment.quad_id, result.name()));
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------
    function logic expected_counter(input register_e kind, input int slice, output logic [31:0] value);
      case (kind)
        REGISTER_CULLED:     value = 32'(culled[slice]);
        REGISTER_ACCEPTED:   value = 32'(accepted[slice]);
        REGISTER_PASSED:     value = 32'(passed[slice]);
        REGISTER_RETIRE_ERR: value = 32'(retire_errors[slice]);
        default: begin
          value = '0;
          return 1'b0;
        end
      endcase
      return 1'b1;
    endfunction

    function void clear_counter(register_e kind, int slice);
      case (kind)
        REGISTER_CULLED:     culled[slice]        = 0;
        REGISTER_ACCEPTED:   accepted[slice]      = 0;
        REGISTER_PASSED:     passed[slice]        = 0;
        REGISTER_RETIRE_ERR: retire_errors[slice] = 0;
        default: ;
      endcase
    endfunction

  endclass

  // ==========================================================================
  // Stimulus random numbers
  // ==========================================================================
  // Own generator, so the stimulus stays the same when a simulator reseeds
  // $urandom.
  class hz_random;

    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) begin
        state = 64'h1;
      end
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return int'(state >> 16);
    endfunction

    function int below(int limit);
      return int'(next() % $unsigned(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function logic chance(int percent);
      return below(100) < percent;
    endfunction

  endclass

endpackage
