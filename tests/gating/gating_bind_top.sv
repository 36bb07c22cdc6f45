bind policer_top gating_report u_gating_report ();
