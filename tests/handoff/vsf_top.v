module vsf_top (
  clk, rst_n, pclk, presetn,
  s_pts_tdata, s_pts_tkeep, s_pts_tlast, s_pts_tvalid, s_pts_tready,
  m_vox_tdata, m_vox_tkeep, m_vox_tlast, m_vox_tvalid, m_vox_tready,
  m_spl_tdata, m_spl_tkeep, m_spl_tlast, m_spl_tvalid, m_spl_tready,
  apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata, apb_prdata, apb_pready, apb_pslverr,
  scan_en, scan_mode, scan_in, scan_out
);
  input clk;
  input rst_n;
  input pclk;
  input presetn;

  input [255:0] s_pts_tdata;
  input [31:0] s_pts_tkeep;
  input s_pts_tlast;
  input s_pts_tvalid;
  output s_pts_tready;

  output [255:0] m_vox_tdata;
  output [31:0] m_vox_tkeep;
  output m_vox_tlast;
  output m_vox_tvalid;
  input m_vox_tready;

  output [127:0] m_spl_tdata;
  output [15:0] m_spl_tkeep;
  output m_spl_tlast;
  output m_spl_tvalid;
  input m_spl_tready;

  input [11:0] apb_paddr;
  input apb_psel;
  input apb_penable;
  input apb_pwrite;
  input [31:0] apb_pwdata;
  output [31:0] apb_prdata;
  output apb_pready;
  output apb_pslverr;

  input scan_en;
  input scan_mode;
  input [8:0] scan_in;
  output [8:0] scan_out;

  vsf u_vsf (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .s_pts_tdata(s_pts_tdata), .s_pts_tkeep(s_pts_tkeep), .s_pts_tlast(s_pts_tlast),
    .s_pts_tvalid(s_pts_tvalid), .s_pts_tready(s_pts_tready),
    .m_vox_tdata(m_vox_tdata), .m_vox_tkeep(m_vox_tkeep), .m_vox_tlast(m_vox_tlast),
    .m_vox_tvalid(m_vox_tvalid), .m_vox_tready(m_vox_tready),
    .m_spl_tdata(m_spl_tdata), .m_spl_tkeep(m_spl_tkeep), .m_spl_tlast(m_spl_tlast),
    .m_spl_tvalid(m_spl_tvalid), .m_spl_tready(m_spl_tready),
    .apb_paddr(apb_paddr), .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out)
  );
endmodule
