module vsf_reset_checks (
  input logic clk,
  input logic pclk,
  input logic rst_n,
  input logic presetn,
  input logic scan_mode,
  input logic s_pts_tready,
  input logic m_vox_tvalid,
  input logic m_spl_tvalid,
  input logic apb_pready
);

  localparam int MIN_CLK_EDGES = 24;
  localparam int MIN_PCLK_EDGES = 4;

  // A pin edge less than this before a clock edge, or on it, may be caught
  // one clock edge later.
  localparam realtime CATCH_WINDOW = 50ps;

  // A domain is surely in reset from the fourth edge of its clock after the
  // pin falls, or the third when the fall is clear of the catch window, to
  // the fourth edge after the pin rises. The start counts as a fall in the
  // window, because a pin that is low from time 0 clears the catch
  // flip-flops only on the first clock edge.
  class reset_domain;
    string pin_name;
    string clock_name;
    string other_name;
    int min_edges;
    int min_other_edges;
    bit low = 1'b1;
    bit fall_late = 1'b1;
    int since_fall = 0;
    int since_rise = 0;
    int other_since_fall = 0;
    realtime fall_time = 0;
    realtime edge_time = -1;

    function new(string pin_name, string clock_name, string other_name, int min_edges, int min_other_edges);
      this.pin_name = pin_name;
      this.clock_name = clock_name;
      this.other_name = other_name;
      this.min_edges = min_edges;
      this.min_other_edges = min_other_edges;
    endfunction

    function void pin(logic level);
      if (level === 1'b0 && !low) begin
        low = 1'b1;
        since_fall = 0;
        other_since_fall = 0;
        fall_time = $realtime;
        fall_late = $realtime == 0;
      end else if (level === 1'b1 && low) begin
        low = 1'b0;
        since_rise = $realtime == edge_time ? 1 : 0;
        if (since_fall < min_edges || other_since_fall < min_other_edges) begin
          $error("ERROR %s rose after %0d %s and %0d %s edges, below the minimum of %0d and %0d", pin_name,
                 since_fall, clock_name, other_since_fall, other_name, min_edges, min_other_edges);
        end
      end
    endfunction

    function bit clock_edge();
      if (since_fall == 0 && $realtime - fall_time < CATCH_WINDOW) fall_late = 1'b1;
      if (since_fall < 1000) since_fall++;
      if (since_rise < 1000) since_rise++;
      edge_time = $realtime;
      return since_fall >= (fall_late ? 4 : 3) && (low || since_rise <= 4);
    endfunction

    function void other_edge();
      if (other_since_fall < 1000) other_since_fall++;
    endfunction

    function string where();
      if (low) return $sformatf("%s edge %0d after %s fell", clock_name, since_fall, pin_name);
      return $sformatf("%s edge %0d after %s fell and %0d after it rose", clock_name, since_fall, pin_name, since_rise);
    endfunction
  endclass

  reset_domain core = new("rst_n", "clk", "pclk", MIN_CLK_EDGES, MIN_PCLK_EDGES);
  reset_domain apb = new("presetn", "pclk", "clk", MIN_PCLK_EDGES, MIN_CLK_EDGES);

  always @(rst_n) core.pin(rst_n);
  always @(presetn) apb.pin(presetn);

  // In shift mode the pins drive the resets directly, so only functional
  // mode is judged.
  always @(posedge clk) begin
    apb.other_edge();
    if (core.clock_edge() && scan_mode === 1'b0) begin
      assert (s_pts_tready === 1'b0)
        else $error("ERROR s_pts_tready is %b on %s, while the core is in reset", s_pts_tready, core.where());
      assert (m_vox_tvalid === 1'b0)
        else $error("ERROR m_vox_tvalid is %b on %s, while the core is in reset", m_vox_tvalid, core.where());
      assert (m_spl_tvalid === 1'b0)
        else $error("ERROR m_spl_tvalid is %b on %s, while the core is in reset", m_spl_tvalid, core.where());
    end
  end

  always @(posedge pclk) begin
    core.other_edge();
    if (apb.clock_edge() && scan_mode === 1'b0) begin
      assert (apb_pready === 1'b0)
        else $error("ERROR apb_pready is %b on %s, while the APB registers are in reset", apb_pready, apb.where());
    end
  end

endmodule
