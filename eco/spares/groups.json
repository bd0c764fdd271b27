{
  "prefix": "spare_",
  "reach_um": 20.0,
  "share_minimum": 0.01,
  "kinds": [
    {"kind": "inv",   "master": "INVx2_ASAP7_75t_L",    "per_group": 3},
    {"kind": "nand2", "master": "NAND2xp5_ASAP7_75t_L", "per_group": 2},
    {"kind": "nor2",  "master": "NOR2xp33_ASAP7_75t_L", "per_group": 2},
    {"kind": "aoi21", "master": "AOI21xp5_ASAP7_75t_L", "per_group": 1},
    {"kind": "aoi22", "master": "AOI22xp5_ASAP7_75t_L", "per_group": 1},
    {"kind": "oai21", "master": "OAI21xp5_ASAP7_75t_L", "per_group": 1},
    {"kind": "oai22", "master": "OAI22xp5_ASAP7_75t_L", "per_group": 1},
    {"kind": "xor2",  "master": "XOR2xp5_ASAP7_75t_L",  "per_group": 1},
    {"kind": "buf",   "master": "BUFx2_ASAP7_75t_L",    "per_group": 1},
    {"kind": "flop",  "master": "SDFHx1_ASAP7_75t_L",   "per_group": 2},
    {"kind": "tiehi", "master": "TIEHIx1_ASAP7_75t_L",  "per_group": 1},
    {"kind": "tielo", "master": "TIELOx1_ASAP7_75t_L",  "per_group": 4}
  ]
}
