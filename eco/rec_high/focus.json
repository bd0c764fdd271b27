[
  {
    "name": "address 0x044",
    "values": {
      "register:u_ahb_slave.phase_valid$_DFF_P_": 1,
      "register:u_ahb_slave.phase_size": 2,
      "register:u_ahb_slave.phase_address": 68
    }
  },
  {
    "name": "REC_HIGH read",
    "values": {
      "register:u_reg_bridge.access_valid$_SDFFE_PN0P_": 1,
      "register:u_reg_bridge.access_address": 17
    }
  }
]
