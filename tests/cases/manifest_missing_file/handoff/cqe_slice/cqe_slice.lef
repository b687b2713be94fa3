stand-in for cqe_slice.lef
