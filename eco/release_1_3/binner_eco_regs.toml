# Release 1.3: mutants drawn in the register block and the top only, which hold the logic that the ECO changes
include = "signoff/binner_eco.toml"

[[mutants.keep]]
module = "tie_value"
reason = "release 1.3 leaves it as in release 1.2, whose draws cover it"

[[mutants.keep]]
module = "reset_sync"
reason = "release 1.3 leaves it as in release 1.2, whose draws cover it"

[[mutants.keep]]
module = "cdc_handshake"
reason = "release 1.3 leaves it as in release 1.2, whose draws cover it"

[[mutants.keep]]
module = "prim_queue"
reason = "release 1.3 leaves it as in release 1.2, whose draws cover it"

[[mutants.keep]]
module = "prim_setup"
reason = "release 1.3 leaves it as in release 1.2, whose draws cover it"

[[mutants.keep]]
module = "tile_walker"
reason = "release 1.3 leaves it as in release 1.2, whose draws cover it"

[[mutants.keep]]
module = "tile_tester"
reason = "release 1.3 leaves it as in release 1.2, whose draws cover it"

[[mutants.keep]]
module = "hit_crossbar"
reason = "release 1.3 leaves it as in release 1.2, whose draws cover it"

[[mutants.keep]]
module = "bank_slice"
reason = "release 1.3 leaves it as in release 1.2, whose draws cover it"

[[mutants.keep]]
module = "flush_arbiter"
reason = "release 1.3 leaves it as in release 1.2, whose draws cover it"

[[mutants.keep]]
module = "axi_writer"
reason = "release 1.3 leaves it as in release 1.2, whose draws cover it"

[[mutants.keep]]
module = "block_allocator"
reason = "release 1.3 leaves it as in release 1.2, whose draws cover it"

[[mutants.keep]]
module = "frame_ctrl"
reason = "release 1.3 leaves it as in release 1.2, whose draws cover it"
