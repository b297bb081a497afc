s/-period \[dict get {func 889 /-period [dict get {func 800 /
