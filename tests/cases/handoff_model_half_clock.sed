/^    pin("qdr0_push_valid") {$/,/^    }$/s/related_pin : "clk_core";/related_pin : "clk_half";/
