[
  {
    "name": "STATUS read",
    "values": {
      "register:u_reg_bridge.access_valid$_SDFFE_PN0P_": 1,
      "register:u_reg_bridge.access_address": 2
    }
  }
]
