stand-in for cqe_slice.v
