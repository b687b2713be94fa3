# Bench runs that only the ECO revision has, one line of plusargs each
# None yet: the base already has the twelve runs that a bench may have, so
# the park write priority tests end the ECO bench's banks and dispatch runs.
