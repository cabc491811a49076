{
 "figures": {
  "setup_slack_func_SS_ns": 0.050774,
  "hold_slack_func_SS_ns": 0.026426,
  "setup_slack_func_FF_ns": 0.346627,
  "hold_slack_func_FF_ns": 0.007642,
  "setup_slack_shift_SS_ns": 0.814497,
  "hold_slack_shift_FF_ns": 0.007642
 },
 "checks": {
  "ir": {
   "items": [
    {
     "name": "drop/VDD",
     "status": "pass",
     "text": "1.7919 % (at most 2.5), 12.5 mV at u_accmem_b3_lo.u_rf (90.496, 113.712)"
    },
    {
     "name": "drop/VSS",
     "status": "pass",
     "text": "2.2096 % (at most 2.5), 15.5 mV at u_leafmem_min.u_rf (189.604, 115.488)"
    }
   ]
  },
  "drc": {
   "notes": [
    "the deck ran on 56 of the die's 280 windows; --seed draws others"
   ]
  }
 }
}