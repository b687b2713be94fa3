stand-in for cqe_slice_ss.lib
