# Bench runs that only the ECO revision has, one line of plusargs each
