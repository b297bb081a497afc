s/-period \[dict get {func [0-9]\+ /-period [dict get {func 700 /
