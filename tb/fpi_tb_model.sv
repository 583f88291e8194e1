package fpi_tb_model;

  localparam int EVENT_CELL_ORDER = 1;
  localparam int EVENT_PARITY_FULL = 2;
  localparam int EVENT_FEATURE_LENGTH = 4;
  localparam int EVENT_LOAD_USER = 8;
  localparam int EVENT_TILE_START = 16;
  localparam int EVENT_COORDINATES_DONE = 32;
  localparam int EVENT_FEATURES_DONE = 64;
  localparam int EVENT_TOO_MANY_POINTS = 128;

  localparam int SECTION_IDLE = 0;
  localparam int SECTION_COORDINATES = 1;
  localparam int SECTION_FEATURES = 2;
  localparam int SECTION_LOADED = 3;

  typedef struct packed {
    logic [7:0] tag;
    logic last;
    logic [1:0] count;
    logic [2:0][9:0] index;
    logic [2:0][8:0] weight;
  } neighbour_record;

  function automatic int lower_cell(input int coordinate);
    int lower;
    lower = coordinate - 16;
    if (lower < 0)
      lower = 0;
    lower = lower >> 5;
    if (lower > 6)
      lower = 6;
    return lower;
  endfunction

  function automatic int cell_number(input logic [7:0] x, input logic [7:0] y, input logic [7:0] z);
    return {z[7:5], y[7:5], x[7:5]};
  endfunction

  function automatic int cell_parity(input int grid_cell);
    return {grid_cell[6], grid_cell[3], grid_cell[0]};
  endfunction

  function automatic int cell_address(input int grid_cell);
    return {grid_cell[8:7], grid_cell[5:4], grid_cell[2:1]};
  endfunction

  function automatic longint squared_distance(input logic [7:0] ax, input logic [7:0] ay, input logic [7:0] az,
                                              input logic [7:0] bx, input logic [7:0] by, input logic [7:0] bz);
    longint dx;
    longint dy;
    longint dz;
    dx = longint'(ax) - longint'(bx);
    dy = longint'(ay) - longint'(by);
    dz = longint'(az) - longint'(bz);
    return dx * dx + dy * dy + dz * dz;
  endfunction

  // weights of the chosen candidates, nearest first
  function automatic logic [2:0][8:0] candidate_weights(input int count, input longint d1, input longint d2, input longint d3);
    logic [2:0][8:0] weight;
    longint p1;
    longint p2;
    longint p3;
    longint sum;
    longint w1;
    longint w2;
    weight = '0;
    if (count == 1) begin
      weight[0] = 256;
    end else if (count == 2) begin
      if (d1 + d2 > 0) begin
        w1 = (256 * d2) / (d1 + d2);
        weight[0] = 9'(w1);
        weight[1] = 9'(256 - w1);
      end else begin
        weight[0] = 128;
        weight[1] = 128;
      end
    end else if (count == 3) begin
      p1 = d2 * d3;
      p2 = d1 * d3;
      p3 = d1 * d2;
      sum = p1 + p2 + p3;
      if (sum > 0) begin
        w1 = (256 * p1) / sum;
        w2 = (256 * p2) / sum;
        weight[0] = 9'(w1);
        weight[1] = 9'(w2);
        weight[2] = 9'(256 - w1 - w2);
      end else if (d3 > 0) begin
        weight[0] = 128;
        weight[1] = 128;
      end else begin
        weight[0] = 85;
        weight[1] = 85;
        weight[2] = 86;
      end
    end
    return weight;
  endfunction

  function automatic logic [7:0] rounded_channel(input int sum);
    int shifted;
    shifted = (sum + 128) >>> 8;
    return 8'(shifted);
  endfunction

  class fpi_reference;

    int section;
    int point_count;
    int feature_beats;
    int open_cell;
    bit [7:0] point_x [0:1023];
    bit [7:0] point_y [0:1023];
    bit [7:0] point_z [0:1023];
    bit cell_seen [0:511];
    int cell_start [0:7][0:63];
    int cell_count [0:7][0:63];
    int bank_count [0:7];
    int bank_point [0:7][0:255];

    logic [127:0] feature_word [0:1023][0:3];
    bit feature_known [0:1023][0:3];
    bit feature_fresh [0:1023][0:3];

    function new();
      for (int i = 0; i < 1024; i++) begin
        for (int g = 0; g < 4; g++) begin
          feature_word[i][g] = '0;
          feature_known[i][g] = 0;
        end
      end
      clear_tile();
      section = SECTION_IDLE;
    endfunction

    function void clear_tile();
      point_count = 0;
      feature_beats = 0;
      open_cell = -1;
      for (int i = 0; i < 1024; i++) begin
        point_x[i] = 0;
        point_y[i] = 0;
        point_z[i] = 0;
        for (int g = 0; g < 4; g++)
          feature_fresh[i][g] = 0;
      end
      for (int c = 0; c < 512; c++)
        cell_seen[c] = 0;
      for (int p = 0; p < 8; p++) begin
        bank_count[p] = 0;
        for (int a = 0; a < 64; a++) begin
          cell_start[p][a] = 0;
          cell_count[p][a] = 0;
        end
        for (int s = 0; s < 256; s++)
          bank_point[p][s] = 0;
      end
    endfunction

    // a core reset may lose writes that were accepted but not yet performed
    function void core_reset();
      for (int i = 0; i < 1024; i++) begin
        for (int g = 0; g < 4; g++) begin
          if (feature_fresh[i][g])
            feature_known[i][g] = 0;
        end
      end
      clear_tile();
      section = SECTION_IDLE;
    endfunction

    function int coordinate_word(input logic [31:0] word);
      int grid_cell;
      int parity;
      int address;
      int index;
      int events;
      events = 0;
      if (!word[31])
        return 0;
      if (point_count >= 1024)
        return EVENT_TOO_MANY_POINTS;
      index = point_count;
      point_count++;
      point_x[index] = word[7:0];
      point_y[index] = word[15:8];
      point_z[index] = word[23:16];
      grid_cell = cell_number(word[7:0], word[15:8], word[23:16]);
      parity = cell_parity(grid_cell);
      address = cell_address(grid_cell);
      if (grid_cell != open_cell && cell_seen[grid_cell]) begin
        events = EVENT_CELL_ORDER;
      end else begin
        if (grid_cell != open_cell) begin
          open_cell = grid_cell;
          cell_seen[grid_cell] = 1;
        end
        if (bank_count[parity] >= 256) begin
          events = EVENT_PARITY_FULL;
        end else begin
          if (cell_count[parity][address] == 0)
            cell_start[parity][address] = bank_count[parity];
          bank_point[parity][bank_count[parity]] = index;
          bank_count[parity]++;
          cell_count[parity][address]++;
        end
      end
      return events;
    endfunction

    function int load_beat(input logic last, input logic user, input logic [127:0] data);
      int events;
      events = 0;
      if (section == SECTION_IDLE) begin
        clear_tile();
        section = SECTION_COORDINATES;
        events |= EVENT_TILE_START;
      end
      if (section == SECTION_COORDINATES) begin
        if (user)
          events |= EVENT_LOAD_USER;
        for (int j = 0; j < 4; j++)
          events |= coordinate_word(data[32 * j +: 32]);
        if (last) begin
          events |= EVENT_COORDINATES_DONE;
          if (point_count == 0) begin
            section = SECTION_LOADED;
            events |= EVENT_FEATURES_DONE;
          end else begin
            section = SECTION_FEATURES;
          end
        end
      end else if (section == SECTION_FEATURES) begin
        if (!user)
          events |= EVENT_LOAD_USER;
        if (feature_beats < 4 * point_count) begin
          feature_word[feature_beats / 4][feature_beats % 4] = data;
          feature_known[feature_beats / 4][feature_beats % 4] = 1;
          feature_fresh[feature_beats / 4][feature_beats % 4] = 1;
        end else begin
          events |= EVENT_FEATURE_LENGTH;
        end
        feature_beats++;
        if (last) begin
          if (feature_beats < 4 * point_count)
            events |= EVENT_FEATURE_LENGTH;
          section = SECTION_LOADED;
          events |= EVENT_FEATURES_DONE;
        end
      end
      return events;
    endfunction

    function void end_tile();
      section = SECTION_IDLE;
    endfunction

    function bit accepts_dense();
      return section == SECTION_FEATURES || section == SECTION_LOADED;
    endfunction

    // candidates rank by distance, then by slot within the cell, then by bank
    function neighbour_record find_neighbours(input logic [32:0] beat);
      neighbour_record record;
      logic [7:0] qx;
      logic [7:0] qy;
      logic [7:0] qz;
      int bx;
      int by;
      int bz;
      longint best_distance [0:2];
      int best_slot [0:2];
      int best_bank [0:2];
      int best_index [0:2];
      int found;
      qx = beat[7:0];
      qy = beat[15:8];
      qz = beat[23:16];
      bx = lower_cell(int'(qx));
      by = lower_cell(int'(qy));
      bz = lower_cell(int'(qz));
      found = 0;
      for (int k = 0; k < 3; k++) begin
        best_distance[k] = 0;
        best_slot[k] = 0;
        best_bank[k] = 0;
        best_index[k] = 0;
      end
      for (int dz = 0; dz < 2; dz++) begin
        for (int dy = 0; dy < 2; dy++) begin
          for (int dx = 0; dx < 2; dx++) begin
            int grid_cell;
            int parity;
            int address;
            grid_cell = ((bz + dz) << 6) | ((by + dy) << 3) | (bx + dx);
            parity = cell_parity(grid_cell);
            address = cell_address(grid_cell);
            for (int t = 0; t < cell_count[parity][address]; t++) begin
              int index;
              longint distance;
              int position;
              index = bank_point[parity][cell_start[parity][address] + t];
              distance = squared_distance(qx, qy, qz, point_x[index], point_y[index], point_z[index]);
              position = found < 3 ? found : 3;
              for (int k = 0; k < 3 && k < found; k++) begin
                if (distance < best_distance[k]
                    || (distance == best_distance[k] && t < best_slot[k])
                    || (distance == best_distance[k] && t == best_slot[k] && parity < best_bank[k])) begin
                  position = k;
                  break;
                end
              end
              if (position < 3) begin
                for (int k = 2; k > position; k--) begin
                  best_distance[k] = best_distance[k - 1];
                  best_slot[k] = best_slot[k - 1];
                  best_bank[k] = best_bank[k - 1];
                  best_index[k] = best_index[k - 1];
                end
                best_distance[position] = distance;
                best_slot[position] = t;
                best_bank[position] = parity;
                best_index[position] = index;
              end
              if (found < 3)
                found++;
            end
          end
        end
      end
      record = '0;
      record.tag = beat[31:24];
      record.last = beat[32];
      record.count = 2'(found);
      for (int k = 0; k < 3; k++) begin
        if (k < found)
          record.index[k] = 10'(best_index[k]);
      end
      record.weight = candidate_weights(found, best_distance[0], best_distance[1], best_distance[2]);
      return record;
    endfunction

    // problem: 0 when the beat can be predicted, 1 for an unknown feature
    // word, 2 for a word that the current tile has not yet delivered
    function logic [127:0] result_beat(input neighbour_record record, input int group, output int problem);
      logic [127:0] data;
      problem = 0;
      data = '0;
      for (int k = 0; k < 3; k++) begin
        if (k < int'(record.count) && record.weight[k] != 0) begin
          if (!feature_known[record.index[k]][group])
            problem = 1;
          else if (!feature_fresh[record.index[k]][group] && section != SECTION_LOADED)
            problem = 2;
        end
      end
      for (int c = 0; c < 16; c++) begin
        int sum;
        sum = 0;
        for (int k = 0; k < 3; k++) begin
          if (k < int'(record.count)) begin
            logic signed [7:0] feature;
            feature = feature_word[record.index[k]][group][8 * c +: 8];
            sum += int'(record.weight[k]) * int'(feature);
          end
        end
        data[8 * c +: 8] = rounded_channel(sum);
      end
      return data;
    endfunction

  endclass

endpackage
