# Floorplan arrangements of the SRAMs, and the logic that a plan holds near them
#
# A plan's name is its arrangement, optionally followed by _ and a variant that places logic (regions or
# seeds below). FLOW_PLAN picks the plan; the default is mixed, the arrangement of the hand-off layout. The
# specification's floorplan section derives these arrangements and gives their figures.

# Each entry: instance, tier, the edge that port 0's data pins face, and the side that port 0's control pins
# face. Tiers stand from north to south in the order in which they first appear.
set plans {
    mixed {
        u_ram_vec.u_macro     north bottom east
        u_ram_coef.u_macro_0  north bottom west
        u_ram_coef.u_macro_1  north bottom east
        u_ram_coef.u_macro_2  north bottom west
        u_ram_cur_y.u_macro   middle top west
        u_ram_cur_c.u_macro   middle top east
        u_ram_prv0_y.u_macro  middle top west
        u_ram_prv0_c.u_macro  south bottom west
        u_ram_prv1_y.u_macro  south bottom east
        u_ram_prv1_c.u_macro  south bottom west
    }
    lanes {
        u_ram_vec.u_macro     table bottom east
        u_ram_coef.u_macro_0  table bottom west
        u_ram_coef.u_macro_1  table bottom east
        u_ram_coef.u_macro_2  table bottom west
        u_ram_cur_y.u_macro   luma bottom west
        u_ram_prv0_y.u_macro  luma bottom east
        u_ram_prv1_y.u_macro  luma bottom west
        u_ram_cur_c.u_macro   chroma top west
        u_ram_prv0_c.u_macro  chroma top east
        u_ram_prv1_c.u_macro  chroma top west
    }
    columns {
        u_ram_cur_y.u_macro   upper bottom west
        u_ram_prv0_y.u_macro  upper bottom east
        u_ram_prv0_c.u_macro  upper bottom west
        u_ram_cur_c.u_macro   lower top west
        u_ram_prv1_y.u_macro  lower top east
        u_ram_prv1_c.u_macro  lower top west
        u_ram_vec.u_macro     table top east
        u_ram_coef.u_macro_0  table top west
        u_ram_coef.u_macro_1  table top east
        u_ram_coef.u_macro_2  table top west
    }
    center {
        u_ram_cur_y.u_macro   luma bottom west
        u_ram_prv0_y.u_macro  luma bottom east
        u_ram_prv1_y.u_macro  luma bottom west
        u_ram_vec.u_macro     table top east
        u_ram_coef.u_macro_0  table bottom west
        u_ram_coef.u_macro_1  table bottom east
        u_ram_coef.u_macro_2  table bottom west
        u_ram_cur_c.u_macro   chroma top west
        u_ram_prv0_c.u_macro  chroma top east
        u_ram_prv1_c.u_macro  chroma top west
    }
}

# Shapes of the arrangements that flow/floorplan_tiers.tcl places (mixed keeps its own derivation in
# flow/floorplan.tcl): band shares north to south (above, between and below the tiers) and, for each tier,
# gap shares west to east (west of, between and east of its macros). The lanes shares give channel 2, which
# takes port A of all six queue macros, three times the height of channel 1.
set plan_shapes {
    lanes {
        bands {0.5 1 3 1.4}
        gaps {table {0 1 0.76 1 0} luma {1 0.9 2.06 1.58} chroma {1 0.9 2.06 1.58}}
    }
    columns {
        bands {1 4 3 0}
        gaps {upper {1 1 1 1} lower {1 1 1 1} table {1 1 1 1 1}}
    }
    center {
        bands {1 3 3 1}
        gaps {luma {1 1 1 1} table {1 1 1 1 1} chroma {1 1 1 1}}
    }
}

# Logic held in placement regions (flow/unit_regions.tcl): group, register name patterns, and the region, a
# band (band_0 north of the first tier, then down), narrowed to the span of some SRAMs (over), to a half
# (half upper or lower) and to the width at which the group fills it to a density (density)
set plan_groups {
    columns_regions {
        cur_cache {u_win_rd\.cur_cache_[yc]} {band_1 over u_ram_cur_y.u_macro density 0.55}
        luma_cache {u_win_rd\.prv_cache_y} {band_1 over u_ram_prv0_y.u_macro density 0.55}
        chroma_cache {u_win_rd\.prv_cache_c} {band_1 over u_ram_prv0_c.u_macro density 0.55}
    }
    lanes_regions {
        luma_cache {u_win_rd\.(prv|cur)_cache_y} {band_2 half upper density 0.55}
        chroma_cache {u_win_rd\.(prv|cur)_cache_c} {band_2 half lower density 0.55}
    }
}

# Registers seeded before global placement (flow/seed_cells.tcl): register name patterns, and the region as
# above, which the registers fill from its SRAM side to the density given. The placer keeps them where they
# are seeded and places the rest around them.
set plan_seeds {
    lanes_seeded {
        {u_win_rd\.cur_cache_y} {band_2 over u_ram_cur_y.u_macro half upper density 0.5}
        {u_win_rd\.prv_cache_y} {band_2 over {u_ram_prv0_y.u_macro u_ram_prv1_y.u_macro} half upper density 0.5}
        {u_win_rd\.cur_cache_c} {band_2 over u_ram_cur_c.u_macro half lower density 0.5}
        {u_win_rd\.prv_cache_c} {band_2 over {u_ram_prv0_c.u_macro u_ram_prv1_c.u_macro} half lower density 0.5}
    }
}

set plan_name mixed
if {[info exists ::env(FLOW_PLAN)] && $::env(FLOW_PLAN) ne ""} {
    set plan_name $::env(FLOW_PLAN)
}
set arrangement [lindex [split $plan_name _] 0]
if {![dict exists $plans $arrangement]} {
    error "no floorplan arrangement named $arrangement"
}
set plan [dict get $plans $arrangement]
