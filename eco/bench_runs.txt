# Bench runs that only the ECO revisions have, one line of plusargs each
# None yet: the base already has the twelve runs that a bench may have. The
# park write priority tests end the ECO bench's banks and dispatch runs, and
# the configuration field tests of the metal-only top are part of its
# exhaustion run. Both revisions take the runs listed here.
