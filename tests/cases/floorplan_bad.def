# ============================================================================
# floorplan_bad.def : a floorplan that breaks the floorplan rules
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qpe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 10 ;
- u_rx_path.u_ctx_pipe.u_rq_lane.u_rq_ctx.u_macro fakeram_256x64 + FIXED ( 20000 140000 ) N ;
- u_rx_path.u_ctx_pipe.u_sq_lane.u_sq_ctx.u_macro fakeram_256x64 + FIXED ( 42000 140000 ) N ;
- u_cpl_path.u_sq_order.u_wrid.u_macro fakeram_256x64 + FIXED ( 70000 140000 ) FN ;
- u_cpl_path.u_sq_order.u_ort.u_macro fakeram7_128x64 + FIXED ( 92000 160000 ) N ;
- u_rx_path.u_wqe_cache.u_wqe_lo.u_macro fakeram_256x128 + FIXED ( 120000 100000 ) W ;
- u_rx_path.u_wqe_cache.u_wqe_hi.u_macro fakeram_256x128 + FIXED ( 178000 110000 ) N ;
- u_cpl_path.u_cpl_order.u_msg_trk0.u_macro fakeram_256x64 + FIXED ( 60000 5000 ) S ;
- u_cpl_path.u_cpl_order.u_msg_trk1.u_macro fakeram_256x64 + FIXED ( 80000 12000 ) FS ;
- u_cpl_path.u_cqe_writer.u_cq_lane.u_cq_ctx.u_macro fakeram_256x64 + FIXED ( 110000 12000 ) S ;
- u_cpl_path.u_cqe_writer.u_cqe_stage.u_macro fakeram7_64x256 + PLACED ( 140000 12000 ) FS ;
END COMPONENTS
PINS 3 ;
- desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -24 -12 ) ( 24 12 ) + PLACED ( 199976 100000 ) N ;
- pt_in_data[0] + NET pt_in_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -24 -12 ) ( 24 12 ) + PLACED ( 100000 199988 ) N ;
- db_valid + NET db_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M6 ( -32 -16 ) ( 32 16 ) + PLACED ( 199968 120000 ) N ;
END PINS
NETS 3 ;
- desc_valid ( PIN desc_valid ) ;
- pt_in_data[0] ( PIN pt_in_data[0] ) ;
- db_valid ( PIN db_valid ) ;
END NETS
END DESIGN
