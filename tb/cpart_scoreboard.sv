// ====================================================================
// cpart_scoreboard.sv
// Line checker against the reference model
// ====================================================================

package cpart_scoreboard_pkg;

  import cpart_model_pkg::*;

  class cpart_scoreboard;

    cpart_model  model;
    int          partitions;
    longint      cycle;
    int          errors;
    int          epochs_checked;
    int          flushes;
    longint      records_checked;
    int          epochs_total;

    // configuration versions, each in force from its acknowledge
    config_t     version_config[$];
    realtime     version_time[$];

    // data pages of open epochs
    longint      page_sequence[$];
    realtime     page_time[$];
    int          page_epoch[$];
    int          page_value_start[$];
    int          page_value_count[$];
    value_t      values[$];
    int          value_base;
    longint      next_sequence;
    longint      flush_sequence[$];

    // lines of open epochs
    int          line_epoch[$];
    int          line_tile[$];
    int          line_part[$];
    int          line_bits[$];
    logic [511:0] line_data[$];
    int          closing_seen[TILES * MAX_PARTITIONS];

    // epoch check state
    local int      check_pages;
    local int      check_slots;
    local int      check_floor[];
    local int      check_start[];
    local int      check_count[];
    local int      check_limit[];
    local record_t check_record[];
    local int      difference[logic [58:0]];
    local int      nonzero;

    function new(cpart_model model);
      this.model = model;
      partitions = model.partitions;
      errors = 0;
      records_checked = 0;
      epochs_total = 0;
      next_sequence = 0;
      reset(0.0, config_from_registers(CONFIG_RESET, SEED_RESET));
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    // ----------------------------- state ----------------------------

    function void reset(realtime now, config_t base);
      version_config.delete();
      version_time.delete();
      version_config.push_back(base);
      version_time.push_back(now);
      page_sequence.delete();
      page_time.delete();
      page_epoch.delete();
      page_value_start.delete();
      page_value_count.delete();
      values.delete();
      value_base = 0;
      flush_sequence.delete();
      line_epoch.delete();
      line_tile.delete();
      line_part.delete();
      line_bits.delete();
      line_data.delete();
      foreach (closing_seen[i])
        closing_seen[i] = 0;
      flushes = 0;
      epochs_checked = 0;
    endfunction

    // A write that changes nothing adds no version, which keeps the switch search small
    function void add_version(config_t value, realtime acknowledge);
      if (value == latest_config())
        return;
      version_config.push_back(value);
      version_time.push_back(acknowledge);
    endfunction

    function config_t latest_config();
      return version_config[version_config.size() - 1];
    endfunction

    function int outstanding();
      return flushes - epochs_checked;
    endfunction

    function int open_lines();
      int count;
      count = 0;
      foreach (line_epoch[i])
        if (line_epoch[i] >= flushes)
          count++;
      return count;
    endfunction

    // ----------------------------- inputs ---------------------------

    function void page(logic [63:0] desc, ref logic [255:0] beats[$], input realtime first_beat);
      longint page_number;
      page_number = next_sequence++;
      model.accept_page(desc, beats, page_number);
      if (model.page_unknown_key)
        fail($sformatf("page %0d uses a dictionary entry that may differ between tiles", page_number));
      if (model.page_kind == KIND_FLUSH) begin
        flush_sequence.push_back(page_number);
        flushes++;
      end
      if (model.page_values.size() == 0)
        return;
      page_sequence.push_back(page_number);
      page_time.push_back(first_beat);
      page_epoch.push_back(flushes);
      page_value_start.push_back(value_base + values.size());
      page_value_count.push_back(model.page_values.size());
      foreach (model.page_values[i])
        values.push_back(model.page_values[i]);
    endfunction

    function void line(int tile, int part, int bits, logic [511:0] data);
      int stream;
      if (tile >= TILES || part >= partitions || bits > LINE_BITS) begin
        fail($sformatf("line with tile %0d, part %0d, bits %0d is out of range", tile, part, bits));
        return;
      end
      stream = tile * MAX_PARTITIONS + part;
      line_epoch.push_back(closing_seen[stream]);
      line_tile.push_back(tile);
      line_part.push_back(part);
      line_bits.push_back(bits);
      line_data.push_back(data);
      if (bits == LINE_BITS)
        return;
      if (closing_seen[stream] >= flushes)
        fail($sformatf("closing line of tile %0d part %0d with no flush to close", tile, part));
      closing_seen[stream]++;
      while (epochs_checked < flushes && all_closed(epochs_checked))
        check_epoch();
    endfunction

    function bit all_closed(int epoch);
      for (int tile = 0; tile < TILES; tile++)
        for (int part = 0; part < partitions; part++)
          if (closing_seen[tile * MAX_PARTITIONS + part] <= epoch)
            return 0;
      return 1;
    endfunction

    function string missing_closing();
      string text;
      int    missing;
      text = "";
      missing = 0;
      for (int tile = 0; tile < TILES; tile++)
        for (int part = 0; part < partitions; part++)
          if (closing_seen[tile * MAX_PARTITIONS + part] < flushes) begin
            if (missing < 6)
              text = {text, $sformatf(" t%0d/p%0d:%0d", tile, part, closing_seen[tile * MAX_PARTITIONS + part])};
            missing++;
          end
      return $sformatf("%0d streams short of %0d closing lines:%s", missing, flushes, text);
    endfunction

    // ------------------------- epoch check --------------------------

    local function void bump(record_t key, int delta);
      int previous;
      previous = difference.exists(key) ? difference[key] : 0;
      difference[key] = previous + delta;
      if (previous == 0)
        nonzero++;
      else if (previous + delta == 0)
        nonzero--;
    endfunction

    local function void apply(int page, int slot, int delta);
      for (int i = 0; i < check_count[page]; i++)
        bump(check_record[(check_start[page] + i) * check_slots + slot], delta);
    endfunction

    local function void move(int page, int from_slot, int to_slot);
      apply(page, from_slot, 1);
      apply(page, to_slot, -1);
    endfunction

    // Pages previous the first switch use slot 0, and so on; a switch may come no later than the first page that must use its slot
    local function bit search(int level, int start);
      bit found;
      int position;
      if (level == check_slots - 1)
        return nonzero == 0;
      found = 0;
      position = check_pages;
      for (int s = check_pages; s >= start; s--) begin
        if (s < check_pages)
          move(s, level, level + 1);
        position = s;
        if (s <= check_limit[level + 1] && search(level + 1, s)) begin
          found = 1;
          break;
        end
      end
      if (!found)
        for (int i = position; i < check_pages; i++)
          move(i, level + 1, level);
      return found;
    endfunction

    local function logic [47:0] string_field(ref logic [511:0] lines[$], input longint position, input int width);
      int           index;
      int           offset;
      logic [1023:0] pair;
      index = int'(position / LINE_BITS);
      offset = int'(position % LINE_BITS);
      pair = '0;
      pair[511:0] = lines[index];
      if (index + 1 < lines.size())
        pair[1023:512] = lines[index + 1];
      pair = pair >> offset;
      return pair[47:0] & 48'((64'd1 << width) - 64'd1);
    endfunction

    function void check_epoch();
      int           epoch;
      int           version_low;
      int           version_high;
      int           segments;
      int           segment_of_slot[];
      int           segment_code_bits[$];
      int           segment_row_bits[$];
      bit           segment_keys[logic [63:0]];
      int           received[logic [58:0]];
      int           total_values;
      int           value_index;
      logic [511:0] lines[$];
      longint       length;
      longint       position;
      int           segment;
      int           width;
      record_t      key;
      logic [47:0]  bits;
      longint       offset;
      longint       last_offset;
      bit           matched;
      int           shown;
      int           kept_epoch[$];
      int           kept_tile[$];
      int           kept_part[$];
      int           kept_bits[$];
      logic [511:0] kept_data[$];

      epoch = epochs_checked;

      // pages of this epoch
      check_pages = 0;
      while (check_pages < page_epoch.size() && page_epoch[check_pages] == epoch)
        check_pages++;

      // configuration versions that these pages may use
      version_high = version_config.size() - 1;
      version_low = version_high;
      if (check_pages > 0) begin
        version_low = 0;
        for (int v = 0; v < version_config.size(); v++)
          if (version_time[v] < page_time[0])
            version_low = v;
      end
      check_slots = version_high - version_low + 1;
      if (check_slots > 4) begin
        fail($sformatf("epoch %0d spans %0d configurations, more than the checker takes", epoch, check_slots));
        check_slots = 4;
        version_high = version_low + 3;
      end

      check_floor = new[check_pages];
      check_start = new[check_pages];
      check_count = new[check_pages];
      total_values = 0;
      for (int i = 0; i < check_pages; i++) begin
        check_floor[i] = 0;
        for (int v = version_low; v <= version_high; v++)
          if (version_time[v] < page_time[i])
            check_floor[i] = v - version_low;
        check_start[i] = total_values;
        check_count[i] = page_value_count[i];
        total_values += page_value_count[i];
      end
      check_limit = new[check_slots];
      for (int slot = 0; slot < check_slots; slot++) begin
        check_limit[slot] = check_pages;
        for (int i = check_pages - 1; i >= 0; i--)
          if (check_floor[i] >= slot)
            check_limit[slot] = i;
      end

      // records of every page under every version it may use
      check_record = new[total_values * check_slots];
      for (int i = 0; i < check_pages; i++)
        for (int j = 0; j < check_count[i]; j++) begin
          value_index = page_value_start[i] - value_base + j;
          for (int slot = 0; slot < check_slots; slot++)
            check_record[(check_start[i] + j) * check_slots + slot] =
              make_record(values[value_index], version_config[version_low + slot], partitions);
        end

      // record layouts, and the keys that each layout may hold
      segment_of_slot = new[check_slots];
      segments = 0;
      for (int slot = 0; slot < check_slots; slot++) begin
        if (slot == 0 ||
            version_config[version_low + slot].code_bits != segment_code_bits[segments - 1] ||
            version_config[version_low + slot].row_bits != segment_row_bits[segments - 1]) begin
          segment_code_bits.push_back(version_config[version_low + slot].code_bits);
          segment_row_bits.push_back(version_config[version_low + slot].row_bits);
          segments++;
        end
        segment_of_slot[slot] = segments - 1;
      end
      if (segments > 1)
        for (int i = 0; i < check_pages; i++)
          for (int j = 0; j < check_count[i]; j++)
            for (int slot = check_floor[i]; slot < check_slots; slot++)
              segment_keys[{5'(segment_of_slot[slot]), check_record[(check_start[i] + j) * check_slots + slot]}] = 1;

      // unpack every stream of this epoch
      for (int tile = 0; tile < TILES; tile++)
        for (int part = 0; part < partitions; part++) begin
          lines.delete();
          length = 0;
          foreach (line_epoch[i])
            if (line_epoch[i] == epoch && line_tile[i] == tile && line_part[i] == part) begin
              lines.push_back(line_data[i]);
              length += line_bits[i];
            end
          position = 0;
          segment = 0;
          last_offset = -1;
          while (position < length) begin
            width = segment_code_bits[segment] + segment_row_bits[segment];
            if (position + width > length && segment < segments - 1) begin
              segment++;
              last_offset = -1;
              continue;
            end
            if (position + width > length) begin
              fail($sformatf("epoch %0d tile %0d part %0d: %0d bits left over after the last record",
                             epoch, tile, part, length - position));
              break;
            end
            bits = string_field(lines, position, width);
            key.part = 5'(part);
            key.width = 6'(width);
            key.bits = bits;
            if (segment < segments - 1 && !segment_keys.exists({5'(segment), key})) begin
              segment++;
              last_offset = -1;
              continue;
            end
            received[key] = received.exists(key) ? received[key] + 1 : 1;
            offset = longint'(bits >> segment_code_bits[segment]);
            if (segment_row_bits[segment] > 0 && offset <= last_offset)
              fail($sformatf("epoch %0d tile %0d part %0d: row offset 0x%0h follows 0x%0h",
                             epoch, tile, part, offset, last_offset));
            last_offset = offset;
            position += width;
          end
        end

      // multiset comparison over every allowed order of switches
      difference.delete();
      nonzero = 0;
      foreach (received[k]) begin
        difference[k] = received[k];
        nonzero++;
      end
      for (int i = 0; i < check_pages; i++)
        apply(i, 0, -1);
      matched = search(0, 0);

      if (!matched) begin
        // report against the switch that follows each acknowledge
        difference.delete();
        nonzero = 0;
        foreach (received[k]) begin
          difference[k] = received[k];
          nonzero++;
        end
        for (int i = 0; i < check_pages; i++)
          apply(i, check_floor[i], -1);
        fail($sformatf("epoch %0d: records differ from the model (%0d pages, %0d values, %0d versions)",
                       epoch, check_pages, total_values, check_slots));
        shown = 0;
        foreach (difference[k]) begin
          if (difference[k] != 0 && shown < 12) begin
            key = k;
            $display("    %s part %0d width %0d record 0x%012h (x%0d)",
                     (difference[k] > 0) ? "extra  " : "missing", key.part, key.width, key.bits,
                     (difference[k] > 0) ? difference[k] : -difference[k]);
            shown++;
          end
        end
      end
      records_checked += total_values;

      // release this epoch
      foreach (line_epoch[i])
        if (line_epoch[i] != epoch) begin
          kept_epoch.push_back(line_epoch[i]);
          kept_tile.push_back(line_tile[i]);
          kept_part.push_back(line_part[i]);
          kept_bits.push_back(line_bits[i]);
          kept_data.push_back(line_data[i]);
        end
      line_epoch = kept_epoch;
      line_tile = kept_tile;
      line_part = kept_part;
      line_bits = kept_bits;
      line_data = kept_data;
      for (int i = 0; i < check_pages; i++) begin
        void'(page_sequence.pop_front());
        void'(page_time.pop_front());
        void'(page_epoch.pop_front());
        void'(page_value_start.pop_front());
        void'(page_value_count.pop_front());
      end
      for (int i = 0; i < total_values; i++)
        void'(values.pop_front());
      value_base += total_values;
      model.confirm(flush_sequence[epoch]);
      epochs_checked++;
      epochs_total++;
    endfunction

  endclass

endpackage
