# VSS drop beyond the block's share
# expect: block's share


def mutate(ir):
    for item in ir["items"]:
        if item["name"] == "drop/VSS":
            item["text"] = "1.4 % (at most 3), 16.8 mV at clock_trunk_2 (1437.84, 646.769)"
