# Settings of the place-and-route tool's own, sourced by each layout step after its constraints

# Timing, repair and reports aim at a sign-off by Liberty tables on estimated wires, as at placement
set_signoff_aim -placed
