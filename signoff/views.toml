# ----------------------------------------------------------------------------
# views.toml    Committed hand-off views against make views
# ----------------------------------------------------------------------------

# make views builds into build/views and copies these three into views/.

[[rebuilt]]
committed = "views/walleye_teq.lef"
built     = "build/views/walleye_teq.lef"

[[rebuilt]]
committed = "views/walleye_teq_ss.lib"
built     = "build/views/walleye_teq_ss.lib"

[[rebuilt]]
committed = "views/walleye_teq_ff.lib"
built     = "build/views/walleye_teq_ff.lib"
