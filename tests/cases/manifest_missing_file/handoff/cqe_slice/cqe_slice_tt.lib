stand-in for cqe_slice_tt.lib
