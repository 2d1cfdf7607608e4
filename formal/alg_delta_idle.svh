// Delta unit out of reset with no segment held, in the finalize or in its queues
assign unit_idle = !u_delta.summary_reset && !u_delta.finalize_reset && !u_delta.held_valid &&
                   !u_delta.fe_rd_valid && !u_delta.stage0_valid && !u_delta.stage1_valid &&
                   !u_delta.stage2_valid && !u_delta.stage3_valid && !u_delta.stage4_valid &&
                   !u_delta.fe_wr_valid && !u_delta.write1_valid && (u_delta.fin_alloc_count == '0) &&
                   !u_delta.pinhole_valid && (u_delta.pinhole_read_ptr == u_delta.pinhole_commit_ptr) &&
                   !u_delta.delta_overflow && (u_delta.field_rewritten == '0) && (u_delta.field_unchanged == '0);
