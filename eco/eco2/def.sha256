533feb50d92bea01209c4d0a2c20ca81f3db5c8b956fd07192f9310874453835  release 1.4 (ECO 2 in metal on release 1.3), runs macro-1 and signoff-12
