`timescale 1ns / 100fs

package refx_model_pkg;

  class read_request;
    int port;
    int tag;
    int slot;
    int plane;
    int x;
    int y;
    int width;
    int height;
    int lines;
    bit [31:0] address [32];
    bit [31:0] returned;
    int count;
    bit gate_open;
    bit data_unchecked;
    longint accept_cycle;
    longint first_line_cycle;
  endclass

  class description;
    int slot;
    int view;
    int height;
    bit [15:0] references;
    bit [31:0] base [3];
    int stride [3];
  endclass

  class config_action;
    int kind;
    description picture;
    int margin;
    int index;
    bit clear;
  endclass

  class refx_model;
    bit stepping_b0;

    // slot table
    bit [31:0] base [16][3];
    int stride [16][3];
    bit [1:0] generation [16];
    int height [16];
    int rows_done [16];
    bit complete [16];
    bit described [16];
    bit [15:0] references [16];
    int margin;

    // sticky flags
    bit read_error;
    bit late_fill;
    bit late_fill_known;

    // views
    bit view_live [4];
    int view_slot [4];
    int view_height [4];
    int view_issued [4];
    longint view_row_cycle [4][128];

    config_action actions [$];
    config_action status_due [$];

    function new(bit b0);
      stepping_b0 = b0;
      reset_core();
    endfunction

    function void reset_core();
      for (int s = 0; s < 16; s++) begin
        for (int p = 0; p < 3; p++) begin
          base[s][p] = 0;
          stride[s][p] = 0;
        end
        generation[s] = 0;
        height[s] = 0;
        rows_done[s] = 0;
        complete[s] = 0;
        described[s] = 0;
        references[s] = 0;
      end
      for (int v = 0; v < 4; v++) begin
        view_live[v] = 0;
        view_issued[v] = 0;
        view_height[v] = 0;
        view_slot[v] = 0;
      end
      margin = 1;
      read_error = 0;
      late_fill = 0;
      late_fill_known = 0;
      actions.delete();
      status_due.delete();
    endfunction

    // memory layout
    function bit [31:0] line_address(int slot, int plane, int x, int y);
      int p;
      bit [31:0] row_offset;
      p = (plane > 2) ? 2 : plane;
      row_offset = y * stride[slot][p];
      return {base[slot][p][31:6], 6'b0} + row_offset * 64 + x * 32;
    endfunction

    // progress gate
    function int needed_row(int plane, int y, int height_field);
      int bottom;
      bottom = y + height_field + (stepping_b0 ? 1 : 0);
      return (plane == 0) ? (bottom >> 4) : (bottom >> 3);
    endfunction

    function bit may_proceed(int slot, int plane, int y, int height_field);
      return complete[slot] || (rows_done[slot] > needed_row(plane, y, height_field));
    endfunction

    function void mark(int slot, int rows);
      if (rows > rows_done[slot]) begin
        rows_done[slot] = (rows > height[slot]) ? height[slot] : rows;
        if (rows_done[slot] == height[slot] && described[slot])
          complete[slot] = 1;
      end
    endfunction

    function int ctb_row(int plane, int y);
      return (plane == 0) ? (y >> 4) : (y >> 3);
    endfunction

    // consumers
    function int pending_consumers(int slot);
      int count = 0;
      for (int c = 0; c < 16; c++)
        if (described[c] && !complete[c] && references[c][slot])
          count++;
      return count;
    endfunction

    function int slowest_consumer(int slot);
      int slowest = -1;
      for (int c = 0; c < 16; c++)
        if (described[c] && !complete[c] && references[c][slot])
          if (slowest < 0 || rows_done[c] < slowest)
            slowest = rows_done[c];
      return (slowest < 0) ? 0 : slowest;
    endfunction

    function bit is_protected(int slot, int plane, int y);
      int floor_row;
      if (pending_consumers(slot) == 0)
        return 0;
      floor_row = slowest_consumer(slot) - margin;
      return ctb_row(plane, y) >= floor_row;
    endfunction

    // status words
    function bit [63:0] status_word(int index, int miss_entries);
      bit [63:0] word = 0;
      int s;
      if (index == 0) begin
        word[0] = read_error;
        word[1] = stepping_b0 ? late_fill : 1'b0;
        word[12:8] = miss_entries;
      end else if (index >= 16 && index < 32) begin
        s = index - 16;
        word[6:0] = rows_done[s];
        word[7] = complete[s];
        word[9:8] = generation[s];
        word[14:10] = pending_consumers(s);
        word[21:15] = slowest_consumer(s);
        word[28:22] = height[s];
      end
      return word;
    endfunction

    function bit [63:0] status_mask(int index, bit entries_known);
      bit [63:0] mask = '1;
      if (index == 0) begin
        if (!entries_known)
          mask[12:8] = 0;
        if (stepping_b0 && !late_fill_known)
          mask[1] = 0;
      end
      return mask;
    endfunction

    // configuration packets
    function string packet(bit [7:0] bytes [$]);
      config_action action;
      int payload;
      if (bytes.size() < 7)
        return "";
      payload = bytes.size() - 6;
      action = new();
      action.kind = bytes[0];
      case (bytes[0])
        8'h01: begin
          if (payload < 26)
            return "";
          action.picture = new();
          action.picture.slot = bytes[6][3:0];
          action.picture.view = bytes[6][5:4];
          action.picture.height = bytes[7][6:0];
          action.picture.references = 0;
          for (int k = 0; k < 4; k++)
            if (bytes[8 + k][7])
              action.picture.references[bytes[8 + k][3:0]] = 1;
          for (int p = 0; p < 3; p++) begin
            action.picture.base[p] = {bytes[17 + 4 * p], bytes[16 + 4 * p], bytes[15 + 4 * p], bytes[14 + 4 * p]};
            action.picture.stride[p] = {bytes[27 + 2 * p][1:0], bytes[26 + 2 * p]};
          end
        end
        8'h02: begin
          action.margin = bytes[6][3:0];
        end
        8'h03: begin
          if (payload < 2)
            return "";
          action.index = bytes[6];
          action.clear = bytes[7][0];
        end
        default: return "";
      endcase
      actions.push_back(action);
      advance();
      return "";
    endfunction

    function bit view_done(int view);
      return !view_live[view] || view_issued[view] >= view_height[view];
    endfunction

    function void apply_description(description picture);
      int s = picture.slot;
      generation[s] = generation[s] + 1;
      rows_done[s] = 0;
      complete[s] = 0;
      described[s] = 1;
      height[s] = picture.height;
      references[s] = picture.references;
      for (int p = 0; p < 3; p++) begin
        base[s][p] = picture.base[p];
        stride[s][p] = picture.stride[p];
      end
      view_live[picture.view] = 1;
      view_slot[picture.view] = s;
      view_height[picture.view] = picture.height;
      view_issued[picture.view] = 0;
    endfunction

    function void advance();
      while (actions.size() > 0) begin
        if (actions[0].kind == 1) begin
          if (!view_done(actions[0].picture.view))
            return;
          apply_description(actions[0].picture);
        end else if (actions[0].kind == 2) begin
          margin = actions[0].margin;
        end else begin
          status_due.push_back(actions[0]);
        end
        void'(actions.pop_front());
      end
    endfunction

    // row jobs
    function string job(int view, bit [63:0] data, longint cycle);
      int slot;
      int row;
      bit last;
      string problem;
      slot = data[3:0];
      row = data[10:4];
      last = data[11];
      if (data[63:12] != 0)
        return "reserved bits of a job are not zero";
      if (!view_live[view])
        return $sformatf("job for slot %0d row %0d on a view with no picture", slot, row);
      if (view_issued[view] >= view_height[view])
        return $sformatf("job for slot %0d row %0d after the last row", slot, row);
      if (slot != view_slot[view] || row != view_issued[view])
        return $sformatf("job slot %0d row %0d, expected slot %0d row %0d", slot, row, view_slot[view], view_issued[view]);
      if (last != (row == view_height[view] - 1))
        return $sformatf("job row %0d of %0d has last %0d", row, view_height[view], last);
      for (int m = 0; m < 4; m++) begin
        if (m != view && view_live[m] && view_issued[m] < view_height[m] && references[slot][view_slot[m]]) begin
          if (view_issued[m] <= row)
            return $sformatf("row %0d of slot %0d went out before row %0d of its reference slot %0d on view %0d", row, slot, row, view_slot[m], m);
        end
      end
      for (int m = 0; m < 4; m++) begin
        if (m != view && view_live[m] && references[slot][view_slot[m]] && view_issued[m] > row)
          if (view_row_cycle[m][row] >= cycle)
            return $sformatf("row %0d of slot %0d went out in the same cycle as its reference", row, slot);
      end
      view_row_cycle[view][row] = cycle;
      view_issued[view]++;
      advance();
      return "";
    endfunction

  endclass

endpackage
